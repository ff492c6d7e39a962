{
  "top": "evb_slice",
  "files": [
    "rtl/evb_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/rx_lane.sv",
    "rtl/in_port.sv",
    "rtl/write_xbar.sv",
    "rtl/sram_bank.sv",
    "rtl/read_path.sv",
    "rtl/page_manager.sv",
    "rtl/desc_ram.sv",
    "rtl/desc_store.sv",
    "rtl/completion_tracker.sv",
    "rtl/out_scheduler.sv",
    "rtl/out_assembler.sv",
    "rtl/tx_link.sv",
    "rtl/ring_node.sv",
    "rtl/reg_block.sv",
    "rtl/evb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_rx",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_tx",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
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
    "top": "evb_slice_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/evb_bench_pkg.sv",
      "tb/lane_driver.sv",
      "tb/link_monitor.sv",
      "tb/ring_master.sv",
      "tb/evb_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/evb_vectors_lanes.hex",
      "tests/cases/evb_vectors_events.hex",
      "tests/cases/evb_vectors_registers.hex"
    ],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=vectors",
      "+test=order +then=bank_step",
      "+test=window +then=event_wrap",
      "+test=short +then=empty_burst",
      "+test=lane_stop",
      "+test=reset_core +then=reset_core_lane",
      "+test=reset_lane",
      "+test=reset_link",
      "+test=errors",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
