tests/unit/slice/kvb_slice_ref_pkg.sv
rtl/common/kvb_pkg.sv
rtl/common/kvb_clock_gate.sv
rtl/common/kvb_fp32_add.sv
rtl/common/kvb_fp32_mul.sv
rtl/common/kvb_mul_bf16_e4m3.sv
rtl/common/kvb_fp32_to_bf16.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_64x64.sv
rtl/slice/kvb_end_unit.sv
rtl/slice/kvb_fp32_tree8.sv
rtl/slice/kvb_kv_bank.sv
rtl/slice/kvb_lane.sv
rtl/slice/kvb_pv_control.sv
rtl/slice/kvb_regfile.sv
rtl/slice/kvb_result_queue.sv
rtl/slice/kvb_score_control.sv
rtl/slice/kvb_score_unit.sv
rtl/slice/kvb_slice.sv
rtl/slice/kvb_slice_checker.sv
tests/unit/slice/kvb_slice_tb.sv
