# ---------------------------------------------------------------------------
# settings.tcl : flow settings by stage, both levels
# ---------------------------------------------------------------------------

# ===========================================================================
# Run
# ===========================================================================
set flow(threads)        8
set flow(corners)        {SS FF}
set flow(setup_corner)   SS

# ===========================================================================
# Stage setup margins at SS, ps
# ===========================================================================
set margin(synth)        190
set margin(floorplan)    150
set margin(place)        75
set margin(cts)          50
set margin(grt)          25
set margin(route)        10
set margin(eco)          10
set margin(final)        0

# ===========================================================================
# Synthesis
# ===========================================================================
# ABC maps for the clock period less the synthesis margin, from all three Vts; flops come from RVT
set synth(abc_period_ps) [expr {1250 - $margin(synth)}]
set synth(abc_load_ff)   3.9
set synth(abc_vt)        {LVT RVT SLVT}

# ===========================================================================
# Routing layers
# ===========================================================================
set layers(ctb_lane,signal)   {M2 M5}
set layers(ctb_top,signal)    {M2 M7}
set layers(clock_wire)        M5

# ===========================================================================
# Floorplan
# ===========================================================================
# The top's core, width and height in um, as sized at the RTL freeze for 52% flat utilization
set floorplan(core,ctb_top)   {250.880 227.880}

# ===========================================================================
# Placement
# ===========================================================================
set place(density,ctb_lane)   0.62
set place(density,ctb_top)    0.55

# Repair stops at the lane's limit of 70% of its box. The top's figure counts the lane blocks as
# used, so it stands well above its flat utilization.
set place(max_util,ctb_lane)  70
set place(max_util,ctb_top)   85
set place(setup_margin_ps)    $margin(place)

# ===========================================================================
# Scan
# ===========================================================================
# Chains per level: clock, then the scan port index of each chain
set scan(ctb_lane)       {clk_core {0 1}}
set scan(ctb_top)        {clk_core {8 9 10 11 12 13 14} hclk {15}}
set scan(band_um)        8.0
# First stage of each ctb_sync bit
set scan(sync_first_stage) {\.stage1(\[\d+\])?\$}

# ===========================================================================
# Spare cells
# ===========================================================================
# One group: kind, master, number. RVT, none of the platform's xp sizes; the flops are the scan
# flops that the scan stage places. Inputs tied low by one tie cell a group, outputs open.
set spare(cells) {
  inv   INVx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  nand3 NAND3x1_ASAP7_75t_R 1
  nor3  NOR3x1_ASAP7_75t_R  1
  and4  AND4x1_ASAP7_75t_R  1
  or4   OR4x1_ASAP7_75t_R   1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R  1
  buf   BUFx4f_ASAP7_75t_R  1
  dff   SDFHx1_ASAP7_75t_R  2
}
set spare(group_size)        16
set spare(flop_pattern)      SDFH*
# About 2% of each level's cells; the top keeps at least 20 groups in its east third
set spare(groups,ctb_lane)   7
set spare(groups,ctb_top)    35
set spare(east_min,ctb_lane) 0
set spare(east_min,ctb_top)  20
# Density bins, and the length of a group's first row before it turns to the second
set spare(bin_um)            20.0
set spare(row_um)            4.5

# ===========================================================================
# Clock tree
# ===========================================================================
# Hold margin at FF in every repair from the tree on. The lane keeps 10 ps, since a lane timed flat
# inside the top reads a few ps worse than alone. With the clock wires correlated to extraction the
# top keeps the same.
set cts(hold_margin_ps,ctb_lane)  10
set cts(hold_margin_ps,ctb_top)   10
set cts(clock_bottom_layer)       M4
set cts(strong_driver)             BUFx24_ASAP7_75t_R
set cts(strong_driver_fanout)      8
# Registers further than this from their leaf buffer get a buffer of their own
set cts(leaf_reach_um)            40

# ===========================================================================
# Global route
# ===========================================================================
# Share of each layer's capacity kept free for the detailed router: the platform's 0.25, less on M2,
# where the lane's pin row overflowed by two tracks while M4 and M5 were under 10% used
set grt(adjustment)            {M2 0.15 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set grt(congestion_iterations) 50
set grt(setup_margin_ps)       $margin(grt)

# ===========================================================================
# Detailed route
# ===========================================================================
set route(end_iteration)       64
# Markers left by the router: rounds of rip-up and reroute, the first on the markers' nets only, the
# later ones also on the nets whose wires come this near a marker
set route(repair_rounds)       3
set route(repair_reach_um)     2.0
