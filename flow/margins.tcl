# Setup margins by stage, in ns at the slow corner
# Repair at a stage aims at its margin, so that the routed, extracted WNS is not negative.
# scripts/check_margins.py holds each stage's WNS less its margin against the routed WNS.
set ::aisrx_setup_margins {
    synth 1.20
    place 0.50
    cts   0.30
    grt   0.10
}
