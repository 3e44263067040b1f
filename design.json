{
  "top": "huffman_packer",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/core_reset.v",
    "rtl/codebook_sram.v",
    "rtl/page_sram.v",
    "rtl/literal_input.v",
    "rtl/table_loader.v",
    "rtl/codebook_lane.v",
    "rtl/prefix_sum.v",
    "rtl/shift_crossbar.v",
    "rtl/merge_unit.v",
    "rtl/page_buffer.v",
    "rtl/output_stream.v",
    "rtl/config_ring.v",
    "rtl/huffman_packer.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "huffman_packer_tb",
    "files": ["tb/huffman_packer_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=doubles",
      "+test=page_end",
      "+test=overflow",
      "+test=bad_length",
      "+test=tables +ring_phase=random +ring_swing=100 +seed=3",
      "+test=resets +ring_phase=random +seed=4",
      "+test=resets +ring_phase=random +ring_swing=100 +seed=5",
      "+test=settings +ring_phase=random +seed=6",
      "+test=settings +ring_phase=random +ring_swing=100 +seed=7",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/huffman_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func_1200.sdc"]},
  "goal": {"figure": "bench_page_cycles", "claimed": 342},
  "lineage": {"kind": "own", "documents": []}
}
