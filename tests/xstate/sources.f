../../rtl/lds_pkg.sv
../../tb/models/ICGx1_ASAP7_75t_R.sv
../../tb/models/fakeram7_256x32.sv
../../rtl/lds_clock_gate.sv
../../rtl/lds_sram.sv
../../rtl/lds_int_alu.sv
../../rtl/lds_fp32_add.sv
../../rtl/lds_comparand.sv
../../rtl/lds_lane_to_bank.sv
../../rtl/lds_bank_to_lane.sv
../../rtl/lds_bank.sv
../../rtl/lds_bank_group.sv
../../rtl/lds_request_decode.sv
../../rtl/lds_conflict_scan.sv
../../rtl/lds_scan_unit.sv
../../rtl/lds_reset_pipe.sv
../../rtl/lds_input_stage.sv
../../rtl/lds_slot_table.sv
../../rtl/lds_barrier.sv
../../rtl/lds_credit_counter.sv
../../rtl/lds_return_merge.sv
../../rtl/taurage_lds.sv
tb_xstate.sv
