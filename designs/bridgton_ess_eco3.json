{
  "top": "bridgton_ess",
  "files": [
    "build/eco3/1x/src/rtl/ess_pkg.sv",
    "build/eco3/1x/src/rtl/ess_clock_gate.sv",
    "build/eco3/1x/src/rtl/ess_sync_bit.sv",
    "build/eco3/1x/src/rtl/ess_reset_sync.sv",
    "build/eco3/1x/src/rtl/ess_threshold_table.sv",
    "build/eco3/1x/src/rtl/ess_stage_table.sv",
    "build/eco3/1x/src/rtl/ess_allocator.sv",
    "build/eco3/1x/src/rtl/ess_stage.sv",
    "build/eco3/1x/src/rtl/ess_label_delay.sv",
    "build/eco3/1x/src/rtl/ess_packer.sv",
    "build/eco3/1x/src/rtl/ess_formatter.sv",
    "build/eco3/1x/src/rtl/ess_skid_buffer.sv",
    "build/eco3/1x/src/rtl/ess_stall_control.sv",
    "build/eco3/1x/src/rtl/ess_drain_monitor.sv",
    "build/eco3/1x/src/rtl/ess_error_counter.sv",
    "build/eco3/1x/src/rtl/ess_core_access.sv",
    "build/eco3/1x/src/rtl/ess_register_block.sv",
    "build/eco3/1x/src/rtl/bridgton_ess.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.984,
      "target_ns": 0.984
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bridgton_ess_tb",
    "files": [
      "build/eco3/1x/src/tb/ess_tb_pkg.sv",
      "build/eco3/1x/src/tb/ess_framer.sv",
      "build/eco3/1x/src/tb/ess_label_receiver.sv",
      "build/eco3/1x/src/tb/ess_register_port.sv",
      "build/eco3/1x/src/tb/bridgton_ess_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=ready_after_valid +seed=3",
      "+test=core_reset +seed=4",
      "+test=register_reset +seed=5",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=table_drop +seed=7",
      "+test=parity +seed=8",
      "+test=pause +seed=9",
      "+test=registers +seed=10",
      "+test=table_number +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/1x/src/model/ess.tcl",
  "macros": [
    "sram_1r1w_64x64_2clk",
    "sram_1r1w_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bridgton_ess_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
