{
  "top": "elmira_dsm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/input_bank_ram.sv",
    "rtl/output_bank_ram.sv",
    "rtl/apb_core_side.sv",
    "rtl/apb_regs.sv",
    "rtl/gate_control.sv",
    "rtl/dfe_capture.sv",
    "rtl/gearbox.sv",
    "rtl/sequencer.sv",
    "rtl/input_banks.sv",
    "rtl/read_lanes.sv",
    "rtl/slice_terms.sv",
    "rtl/slice_loop.sv",
    "rtl/slice.sv",
    "rtl/collect.sv",
    "rtl/output_banks.sv",
    "rtl/dac_lanes.sv",
    "rtl/elmira_dsm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9411765,
      "target_ns": 0.9411765
    },
    {
      "port": "clk_dfe",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elmira_dsm_tb",
    "files": [
      "tb/elmira_dsm_ref_pkg.sv",
      "tb/elmira_dsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=tdd",
      "+test=drain_phase",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_apb",
      "+test=apb",
      "+test=edges",
      "+test=full_scale",
      "+test=test_mode",
      "+test=saturation",
      "+test=clear_race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/port.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A Novel Speculative Pseudo-Parallel Delta-Sigma Modulator",
      "FPGA Signal Processing Using Sigma-Delta Modulation"
    ]
  }
}
