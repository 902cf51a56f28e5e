{
 "top": "amux",
 "files": [
  "rtl/builder_arbiter.sv",
  "rtl/bundle_argmax.sv",
  "rtl/bundle_closed_queue.sv",
  "rtl/bundle_first_set.sv",
  "rtl/bundle_free_list.sv",
  "rtl/bundle_matcher.sv",
  "rtl/bundle_mux.sv",
  "rtl/cell_fifo.sv",
  "rtl/cell_packer.sv",
  "rtl/cell_rx.sv",
  "rtl/cell_tx.sv",
  "rtl/cfg_bus.sv",
  "rtl/clock_gate.sv",
  "rtl/extract_assembly.sv",
  "rtl/extract_buffer.sv",
  "rtl/extract_config.sv",
  "rtl/extract_hec.sv",
  "rtl/extract_lanes.sv",
  "rtl/extract_parser.sv",
  "rtl/extract_sender.sv",
  "rtl/matcher_hec.sv",
  "rtl/matcher_port_table.sv",
  "rtl/minicell_extractor.sv",
  "rtl/packet_builder.sv",
  "rtl/pipe_slice.sv",
  "rtl/pkt_fifo.sv",
  "rtl/pkt_rx.sv",
  "rtl/pkt_tx.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_node.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_bank.sv",
  "rtl/sync_bit.sv",
  "rtl/xing_reset.sv",
  "rtl/amux.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 12.0,
   "target_ns": 12.0
  },
  {
   "port": "clk_cell",
   "period_ns": 25.72,
   "target_ns": 25.72
  },
  {
   "port": "clk_pkt",
   "period_ns": 16.0,
   "target_ns": 16.0
  },
  {
   "port": "clk_ring",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cell_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_pkt_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "amux_tb",
  "files": [
   "tb/sram_model.sv",
   "model/amux_ref_pkg.sv",
   "tb/cell_sink.sv",
   "tb/cell_source.sv",
   "tb/pkt_sink.sv",
   "tb/pkt_source.sv",
   "tb/ring_master.sv",
   "tb/rr_checker.sv",
   "tb/reset_checks.sv",
   "tb/amux_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=pool_reserve +seed=1",
   "+test=aba_bypass +seed=1",
   "+test=reconfigure +seed=1",
   "+test=random_start +seeds=1_22_29_30_33",
   "+test=resets +seeds=1_19",
   "+test=reset_phases +seed=1",
   "+test=cps_errors +seed=1",
   "+test=truncated +seed=1",
   "+test=ring +seed=1",
   "+test=timers +seed=1",
   "+test=shared_bundle +seed=1"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/amux_ref_pkg.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_ingress_cell_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Round-Robin and Its Measured Cost"
  ]
 }
}