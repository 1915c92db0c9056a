{
  "top": "lds_bank_group",
  "files": [
    "rtl/lds_pkg.sv",
    "rtl/lds_clock_gate.sv",
    "rtl/lds_sram.sv",
    "rtl/lds_int_alu.sv",
    "rtl/lds_fp32_add.sv",
    "rtl/lds_comparand.sv",
    "rtl/lds_lane_to_bank.sv",
    "rtl/lds_bank_to_lane.sv",
    "rtl/lds_bank.sv",
    "rtl/lds_bank_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.99,
      "target_ns": 0.99
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lds_tb",
    "files": [
      "rtl/lds_request_decode.sv",
      "rtl/lds_conflict_scan.sv",
      "rtl/lds_scan_unit.sv",
      "rtl/lds_reset_pipe.sv",
      "rtl/lds_input_stage.sv",
      "rtl/lds_slot_table.sv",
      "rtl/lds_barrier.sv",
      "rtl/lds_credit_counter.sv",
      "rtl/lds_return_merge.sv",
      "rtl/taurage_lds.sv",
      "tb/lds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": ["+test=workload", "+test=conflicts", "+test=atomics", "+test=fp_add", "+test=subdword", "+test=permute", "+test=config", "+test=barrier", "+test=credits", "+test=reset", "+test=random +seed=1", "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lds_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lds_bank_group.func.sdc"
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
