# partition abstract
# The top sees each partition through the abstract and timing views that the
# partition's flow writes from its routed database, SS up to the tree and FF
# beside it from hold repair on. They can be pointed at a placeholder with the
# plan's outline while the partition is not yet routed.
BAND_LEF ?= build/bb_band/bb_band.lef
BAND_LIB ?= build/bb_band/bb_band_ss.lib
BAND_LIB_FAST ?= $(BAND_LIB:_ss.lib=_ff.lib)
BAND_GDS ?= build/bb_band/final.gds
export BAND_LEF BAND_LIB

# synthesis
# bb_band stays a black box, timed by its view. the view is added privately,
# because the partition's own targets, built as prerequisites of these, would
# otherwise inherit it and be synthesized again with it.
build/isfahan_bb/1_synth.inputs build/isfahan_bb/1_synth.v: private SYNTH_LIBS += $(BAND_LIB)
build/isfahan_bb/1_synth.inputs: $(BAND_LIB)

# floorplan
# The outline is read from the abstract, so a new abstract redoes the floorplan.
build/isfahan_bb/2_floorplan.inputs: $(BAND_LEF) $(BAND_LIB)

# hold repair and the steps after it load the FF view too
build/isfahan_bb/8_hold.inputs: $(BAND_LIB_FAST)

# the partitions' GDS is merged into the top's
GDS_LEFS_isfahan_bb += $(BAND_LEF)
GDS_CELLS_isfahan_bb += $(BAND_GDS)
GDS_BLOCKS_isfahan_bb := bb_band
build/isfahan_bb/final.gds: $(BAND_LEF) $(BAND_GDS)

# floorplan targets of the placed top
.PHONY: isfahan_bb-check test-check-top-floorplan
isfahan_bb-check: build/isfahan_bb/6_place.odb scripts/check_top_floorplan.tcl
	CHECK_DEF=build/isfahan_bb/6_place.def $(OPENROAD) -exit -no_splash scripts/check_top_floorplan.tcl

# The check must fail on a placed top with a partition turned, a sample port
# out of band order and a wire in the keep-out.
test-check-top-floorplan: build/isfahan_bb/6_place.odb tests/cases/bad_top_floorplan.tcl scripts/check_top_floorplan.tcl
	@mkdir -p build/isfahan_bb/tests
	CHECK_DEF=build/isfahan_bb/6_place.def BAD_DEF=build/isfahan_bb/tests/bad_top_floorplan.def \
	  $(OPENROAD) -exit -no_splash tests/cases/bad_top_floorplan.tcl
	@if CHECK_DEF=build/isfahan_bb/tests/bad_top_floorplan.def \
	  $(OPENROAD) -exit -no_splash scripts/check_top_floorplan.tcl > build/isfahan_bb/tests/bad_top_floorplan.log 2>&1; then \
	  echo "check_top_floorplan passed a bad floorplan"; exit 1; fi
	@grep "^FAIL" build/isfahan_bb/tests/bad_top_floorplan.log
	@echo "check_top_floorplan failed the bad floorplan, as it must"
