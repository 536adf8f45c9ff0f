# Clock gate inference, sourced by ORFS as SYNTH_CANONICALIZE_TCL

# Registers that share an enable are moved behind one sg13g2_slgcp_1. The
# enabled flops are split into single bits first, so that the minimum group
# size counts bits rather than words. The test enable is tied low here and
# joined to the scan ports by scan_swap_flops.
yosys proc
opt
simplemap {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt_clean
