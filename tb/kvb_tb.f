rtl/common/kvb_pkg.sv
rtl/common/kvb_bf16_fix24.sv
rtl/common/kvb_clock_gate.sv
rtl/common/kvb_exp.sv
rtl/common/kvb_exp_table.sv
rtl/common/kvb_fix24_to_fp32.sv
rtl/common/kvb_fp32_add.sv
rtl/common/kvb_fp32_greater.sv
rtl/common/kvb_fp32_mul.sv
rtl/common/kvb_fp32_to_bf16.sv
rtl/common/kvb_gated_register.sv
rtl/common/kvb_mul_bf16_e4m3.sv
rtl/common/kvb_recip.sv
rtl/common/kvb_recip_table.sv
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
rtl/top/kvb_centre.sv
rtl/top/kvb_egress.sv
rtl/top/kvb_event_delay.sv
rtl/top/kvb_ingress.sv
rtl/top/kvb_mask_arbiter.sv
rtl/top/kvb_query_stage.sv
rtl/top/kvb_regs.sv
rtl/top/kvb_reset_pipeline.sv
rtl/top/kvb_score_column.sv
rtl/top/kvb_score_scale.sv
rtl/top/kvb_softmax.sv
rtl/top/kvb_top.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/kvb_tb.sv
