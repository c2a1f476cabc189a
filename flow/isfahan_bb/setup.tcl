set design isfahan_bb
set results build/isfahan_bb
set platform $::env(PLATFORM_DIR)

# libraries
# the partitions are hard macros, seen through their abstract and timing views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram_256x128}
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend cell_lefs $platform/lef/$macro.lef
}
lappend cell_lefs $::env(BAND_LEF)

# Liberty of a corner (SS, TT or FF); the SRAM views are typical at each, and
# the partition's view of the corner lies beside the SS one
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
  lappend files [string map [list _ss.lib _[string tolower $corner].lib] $::env(BAND_LIB)]
  return $files
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set liberty_files [corner_liberty $corner]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl

# scan flops and clock gates come from synthesis only, and the platform's congested sizes stay out
set dont_use {DFF* DHL* DLL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}

# constraints
set sdc constraints/isfahan_bb/func.sdc
set shift_sdc constraints/isfahan_bb/shift.sdc

# floorplan
set site asap7sc7p5t
set aspect_ratio 2.0
# the code server's two columns, the code channel and the LFSR store
set min_wing 80.0
set band_channel 12.0
set spine 24.0
set strip 30.0
# rows at the strip's top outside the write sides' fence
set strip_reserve 4.32
set north_margin 8.0
set code_channel 20.0
set macro_halo 2.0
set keepout_width 30.0
set keepout_height 25.0
set pin_pitch 0.576
set min_routing_layer M2
set max_routing_layer M7
set signal_top_layer M7
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# macros found by name
set lfsr_pattern *u_lfsr_store*
set buffer_pattern *u_merger*

# test ports that the func constraints hold constant
set case_ports {scan_en scan_mode}

# scan
# the partitions' chains pass straight through; the top's own are 32 to 35 on clk_core and 36 on clk_adc
set scan_enable scan_en
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_domains {clk_core {32 33 34 35} clk_adc {36}}
# names keep the netlist's escaped brackets
set scan_last_avoid {*.stage\\\[0\\\]*}
# strips of the chains' walk. With two strips per chain, 64 um wide, the
# hops laid about 78 mm of horizontal wire in the spine, which overflowed
# global routing where it crosses the M5 straps.
set scan_strip_width 16.0

# placement
# the tree and hold repair add about 8 points in the spine, where the
# merger's stages sit; placed at 0.6 they ended near 68% and global routing
# overflowed at the strap columns there
set place_density 0.50
set slvt_limit 35

# clock tree
# the SRAM clock pins are left off the tree and joined to its nearest leaf.
# the partitions' clock pins are sinks whose latency comes from their view.
set sram_clock_pins {clk}
set clock_layers M4-M7
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set max_skew 30.0
# the FIFO words' gated clocks reach registers spread along the south strip,
# and clusters of the default size left 6 of them at 74 ps of slew at TT,
# over the 60 ps limit
set cluster_diameter 25

# hold
# 4 ps beyond the SDC's 8 ps of uncertainty at every corner. On sign-off's
# extraction the flow read hold at most 3.9 ps above sign-off at any end and
# corner, at port-budget ends, whose reference register the flow chooses
# over all corners at once and sign-off at each corner alone.
set hold_margin 4.0
# the global routes read hold on the top's long clock wires 30 ps and more
# worse than extraction does, so hold is padded there only where it misses by
# over 10 ps, and closed on the extracted wires after detailed routing
set route_hold_allowance -10.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# the platform gives M8 and M9 no resistance, which stops the extraction and
# drop analysis of the straps there (PSM-0021); these are the extraction
# rules' values
set layer_rc {M8 8.4e-3 1.47e-1 M9 8.9e-3 1.47e-1}
set routing_adjustment 0.15
# M6 and M7 carry no cell pins, and the straps already take 7 points of each.
# At 0.15 the spine ended a track over on 18 gcell edges, each where it
# crosses an M5 strap, whose via stacks down to the rails narrow M2 and M4.
set upper_routing_layers M6-M7
set upper_routing_adjustment 0.10
set route_iterations 64
set rcx_rules $platform/rcx_patterns.rules
# the routed layout is extracted by OpenROAD's extractor, as sign-off does,
# with the cut resistances in ohms that sign-off sets
set signoff_extraction 1
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# fillers of every threshold, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
