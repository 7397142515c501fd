source [file join [file dirname [info script]] padding.tcl]

# SRAM clock pins leave the net before the tree is built
# The tree builder would give the SRAMs a branch of their own, balanced apart from the
# flops. They are hung on the register tree's nearest leaf afterwards instead.
set ::aisrx_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend ::aisrx_sram_clocks [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 951 "[llength $::aisrx_sram_clocks] SRAM clock pins held back from the tree"
