set design bb_band
set results build/bb_band
set platform $::env(PLATFORM_DIR)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeregfile_32x46 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $platform/lef/$macro.lef
}

# Liberty of a corner (SS, TT or FF); the SRAM views are typical at each
proc corner_liberty {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $::macro_masters {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  return $files
}

# SS, unless CORNER names TT or FF for a timing view; one corner a session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set liberty_files [corner_liberty $corner]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl

# constraints
set sdc constraints/bb_band/func.sdc
set shift_sdc constraints/bb_band/shift.sdc

# cells
# registers stay LVT scan flops through placement and repair. the thin
# sizes are barred as in the platform, because they crowd the pins.
set dont_use {DFF* DHL* DLL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}
set slvt_limit 35

# floorplan
# the core, 2,656 sites by 352 rows (143.424 x 95.04 um)
set frozen_core_sites 2656
set frozen_core_rows 352
set utilization 0.52
set aspect_ratio 1.5
set site asap7sc7p5t
set core_margin 1.08
# the strip along the south edge that holds the pins, kept free of the
# partition's own M5 wires between them
set pin_strip 0.3
set pin_clearance 0.048
set macro_halo 2.0
set state_channel 14.0
set min_routing_layer M2
set max_routing_layer M6
# from the tree on, signals stop at M5, which leaves M6 between the supply
# straps to the top's wires across the partitions, since the spine alone
# can't carry them
set signal_top_layer M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_domains {clk_core {0 1 2 3 4 5 6 7}}
set scan_enable scan_en
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# names keep the netlist's escaped brackets
set scan_last_avoid {*.stage\\\[0\\\]*}

# placement
set place_density 0.60

# clock tree
# the SRAM clock pins are left off the tree and joined to its nearest leaf
set sram_clock_pins {clk wclk rclk}
set clock_layers M4-M5
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set max_skew 30.0

# hold
# with the SDC's 8 ps of uncertainty this repairs hold to 14 ps, which leaves
# the 6 ps that flat timing reads worse inside the block
set hold_margin 6.0
# detailed routing reads hold up to this much worse than the global routes
set route_hold_allowance 4.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set routing_adjustment 0.2
set route_iterations 64
set rcx_rules $platform/rcx_patterns.rules
# fillers of every threshold, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
