{
  "top": "korora_slice",
  "files": [
    "rtl/korora_clock_gate.v",
    "rtl/korora_encode_front.v",
    "rtl/korora_histogram.v",
    "rtl/korora_lane.v",
    "rtl/korora_output_fifo.v",
    "rtl/korora_packer.v",
    "rtl/korora_prefetch.v",
    "rtl/korora_size_bound.v",
    "rtl/korora_slice_code.v",
    "rtl/korora_slice_control.v",
    "rtl/korora_sram_256x32.v",
    "rtl/korora_sram_256x64.v",
    "rtl/korora_staging.v",
    "rtl/korora_symbol_table.v",
    "rtl/korora_table_builder.v",
    "rtl/korora_unpacker.v",
    "rtl/korora_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "korora_tb",
    "files": [
      "rtl/korora_apb_registers.v",
      "rtl/korora_counters.v",
      "rtl/korora_deal.v",
      "rtl/korora_gather.v",
      "rtl/korora_header_parse.v",
      "rtl/korora_header_queue.v",
      "rtl/korora_histogram_merge.v",
      "rtl/korora_merge.v",
      "rtl/korora_normalize.v",
      "rtl/korora_raw_decision.v",
      "rtl/korora_reset_sync.v",
      "rtl/korora_scheduler.v",
      "rtl/korora_stream_input.v",
      "rtl/korora_stream_output.v",
      "rtl/korora_sync.v",
      "rtl/korora_table_broadcast.v",
      "rtl/korora_exc.v",
      "tb/korora_tb_model.sv",
      "tb/korora_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=encode",
      "+test=decode",
      "+test=incompressible",
      "+test=normalize",
      "+test=unequal",
      "+test=backpressure",
      "+test=positional",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_malformed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/korora.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/korora_slice/config.mk",
    "sdc": [
      "constraints/korora_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
