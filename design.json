{
  "top": "txseg",
  "files": [
    "rtl/txseg_pkg.sv",
    "rtl/ahb_core_port.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32_stream.sv",
    "rtl/csr_core.sv",
    "rtl/cursor_entry.sv",
    "rtl/cursors.sv",
    "rtl/datapath.sv",
    "rtl/desc_queue.sv",
    "rtl/fill.sv",
    "rtl/frames.sv",
    "rtl/intake.sv",
    "rtl/issue.sv",
    "rtl/launch_flop.sv",
    "rtl/reset_sync.sv",
    "rtl/scheduler.sv",
    "rtl/sram_calendar.sv",
    "rtl/sram_descriptor.sv",
    "rtl/sram_payload.sv",
    "rtl/sram_staging.sv",
    "rtl/sram_tracker.sv",
    "rtl/stage_sync_core.sv",
    "rtl/timeline.sv",
    "rtl/tracker.sv",
    "rtl/tracker_fifo.sv",
    "rtl/transfer.sv",
    "rtl/transfer_report.sv",
    "rtl/transfer_staging.sv",
    "rtl/tx_launch.sv",
    "rtl/tx_transmitter.sv",
    "rtl/txseg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "tx_clk",
      "period_ns": 1.204703,
      "target_ns": 1.204703
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txseg_tb",
    "files": [
      "model/txseg_model.sv",
      "tb/txseg_scoreboard.sv",
      "tb/ack_source.sv",
      "tb/ahb_master.sv",
      "tb/completion_sink.sv",
      "tb/descriptor_source.sv",
      "tb/host_memory.sv",
      "tb/lane_receiver.sv",
      "tb/txseg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_host",
      "+test=reset_all",
      "+test=burst",
      "+test=acks",
      "+test=backpressure",
      "+test=calendar",
      "+test=drops",
      "+test=random +seed=1",
      "+test=late"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/txseg_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txseg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
