{
 "top": "isfahan_bb",
 "files": [
  "rtl/common/clock_gate.v",
  "rtl/common/ram_128x64.v",
  "rtl/common/ram_256x128.v",
  "rtl/common/ram_256x32.v",
  "rtl/common/ram_256x64.v",
  "rtl/common/ram_64x256.v",
  "rtl/common/regfile_32x46.v",
  "rtl/common/sync_bits.v",
  "rtl/band/bb_band.v",
  "rtl/band/bb_blanker.v",
  "rtl/band/bb_command.v",
  "rtl/band/bb_dump_link.v",
  "rtl/band/bb_frontend.v",
  "rtl/band/bb_lane.v",
  "rtl/band/bb_macro_port.v",
  "rtl/band/bb_requant.v",
  "rtl/band/bb_ring.v",
  "rtl/band/bb_sequencer.v",
  "rtl/band/bb_whiten.v",
  "rtl/top/code_request_queue.v",
  "rtl/top/code_server.v",
  "rtl/top/command_sender.v",
  "rtl/top/config_decoder.v",
  "rtl/top/dump_merger.v",
  "rtl/top/dump_stage.v",
  "rtl/top/epoch_timer.v",
  "rtl/top/isfahan_bb.v",
  "rtl/top/lfsr_steps.v",
  "rtl/top/reset_control.v",
  "rtl/top/sample_fifo_read.v",
  "rtl/top/sample_fifo_write.v",
  "rtl/top/top_registers.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.9775,
   "target_ns": 0.9775
  },
  {
   "port": "clk_adc",
   "period_ns": 19.55,
   "target_ns": 19.55
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_adc_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "isfahan_bb_tb",
  "files": [
   "model/isfahan_model_pkg.sv",
   "tb/isfahan_bb_tb_pkg.sv",
   "tb/isfahan_bb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_adc",
   "+test=backpressure",
   "+test=whitening",
   "+test=small_signal",
   "+test=swap",
   "+test=codes",
   "+test=saturation",
   "+test=registers",
   "+test=refills"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/isfahan_model_pkg.sv",
 "macros": [
  "bb_band",
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_32x46",
  "fakeram7_256x32",
  "fakeram7_64x256",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/isfahan_bb/func.sdc"
  ]
 },
 "goal": {
  "figure": "channels_per_lane",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "RTL mapping and architecture tradeoffs",
   "Signal processing for GPS/IRNSS receiver"
  ]
 }
}