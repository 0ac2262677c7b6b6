# lfib layout settings, by stage

# The base outline, or the narrow refit, whose own settings follow the base's below
set outline base
if {[info exists ::env(OUTLINE)]} {
  set outline $::env(OUTLINE)
}

# Design
set design(top) lfib
set design(sdc) {constraints/lfib.sdc constraints/lfib_scan.sdc}

# Floorplan
# Utilization counts standard cells over the core that macros and their halos leave free.
set floor(utilization) 0.48
set floor(aspect) 1.15
set floor(core_margin) 1.08
set floor(halo) 1.0
set floor(bank_channel) 7.0
set floor(west_channel) 6.0
# North to south; the context tables sit lowest, since their read feeds the row add, arbitration and
# admission in the same cycle and has the least slack.
set floor(stack) {fakeram7_256x32 fakeram_256x64}
set floor(stack_gap) 1.08
set floor(east_column_min) 16.0
set floor(east_column_density) 50
set floor(west_channel_density) 0
set floor(mouth_depth) 8.0
set floor(mouth_overhang) 4.0
set floor(band_min) 36.0
set floor(aspect_min) 1.1
set floor(aspect_max) 1.25

# Pins
set pins(parser_layers) {M4 M6}
set pins(result_layers) {M4 M6}
set pins(south_layers) {M5 M7}
set pins(edge_margin) 2.0
set pins(south_pitch) 0.48
set pins(scan_pitch) 0.96

# Taps
set taps(cell) TAPCELL_ASAP7_75t_L
set taps(distance) 25

# Power grid
set grid(rail_width) 0.018
set grid(m5_width) 0.12
# M5 at 2.7 um keeps the rail runs short where repair buffers crowd the bank channels.
set grid(m5_pitch) 2.7
set grid(context_m5_pitch) 2.7
# Over the macro row M6 is the only layer that runs east to west; straps at the M7 pitch leave it
# nearly nine tenths of its tracks.
set grid(m6_width) 0.288
set grid(m6_pitch) 10.8
set grid(m6_edge) 0
set grid(m7_width) 0.544
set grid(m7_pitch) 10.8
# The chip's M8 straps of each net are taken 10.8 um apart, VDD and VSS alternating, and feed the block
# where they cross its M7 pins. The drop hardly moves with their offset at this pitch.
set grid(feed_pitch) 10.8
set grid(feed_offset) 2.7
set grid(typical_volts) 0.7
set grid(macro_mw) {fakeram7_2048x39 4.0 fakeram7_256x32 1.5 fakeram_256x64 1.5}
set grid(drop_limit_pct) 3.0

# Scan
set scan(clk_chains) 7
set scan(enable) scan_en
set scan(strip) 10.8
# The first stage of lfib_sync is its register first.
set scan(sync_first) {\.first(\[[0-9]+\])?\$}

# Placement
set place(density) 0.62
set place(seed) 1
# Admission's registers and the ingress registers it feeds stay in a region at the west end of the band.
set place(admission_width) 60.0
set place(admission_cells) {^u_admission\.|^u_ingress\.(arrive_|prs_ready|taken)}
set place(signal_layers) M2-M7
set place(clock_layers) M4-M7

# Narrow outline
# The refit's own settings, chosen at global route and by the static drop of the placed design
if {$outline eq "narrow"} {
  # After its halo the east column holds only 6.4 um of rows, and a cap there sends the egress pool over the
  # band and the channels.
  set floor(east_column_density) 0
  # The four small tables' wires run down the west channel to the band; at the density of the rest of the
  # outline the router pushed them over the context tables.
  set floor(west_channel_density) 60
  # Over the context tables M5 feeds only their own supply pins, so half the straps leave tracks for the
  # label space tables' wires, which cross them on M5. The label space tables keep the common pitch: with
  # one VDD strap each their supply pins dropped 3.4%.
  set grid(context_m5_pitch) 5.4
  # At the common pitch the last M6 strap of one net lies up to a whole pitch below the north edge, over the
  # top of the dense east column, and that net gets one more strap at the edge.
  set grid(m6_edge) 1
  # The band is fuller than the base's, and a region 60 um wide pushed the ingress buffers and the lane heads
  # about 30 um east; at 20 um the admission registers fill about a fifth of it.
  set place(admission_width) 20.0
}
