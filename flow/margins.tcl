# Setup margins by stage, in ns at the slow corner
# Repair at a stage aims at its margin, so that the routed, extracted WNS is not negative.
# scripts/check_margins.py holds each stage's WNS less its margin against the routed WNS.
# Synthesis: run 005 lost 3.2 ns from the synthesized netlist (+3.23 ns) to placement (+0.01 ns).
set ::aisrx_setup_margins {
    synth 3.30
    place 0.50
    cts   0.30
    grt   0.10
}
