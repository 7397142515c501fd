source [file join [file dirname [info script]] padding.tcl]

# SRAM and lockup latch clock pins leave the net before the tree is built
# The tree builder would give the SRAMs a branch of their own, balanced apart from the
# flops, and it left the chain 7 lockup latch on a trunk net 640 um away (622 ps of slew
# in run 007). They are hung on the register tree's nearest leaf afterwards instead.
set ::aisrx_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {clk0 clk1}
    } elseif {[string match sky130_fd_sc_hd__dlxtn_* [$master getName]]} {
        set pins {GATE_N}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend ::aisrx_sram_clocks [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 951 "[llength $::aisrx_sram_clocks] SRAM and latch clock pins held back from the tree"
