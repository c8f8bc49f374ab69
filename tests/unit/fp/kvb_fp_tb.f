rtl/common/kvb_exp_table.sv
rtl/common/kvb_recip_table.sv
rtl/common/kvb_fp32_add.sv
rtl/common/kvb_fp32_mul.sv
rtl/common/kvb_mul_bf16_e4m3.sv
rtl/common/kvb_fp32_to_bf16.sv
rtl/common/kvb_fp32_greater.sv
rtl/common/kvb_exp.sv
rtl/common/kvb_recip.sv
rtl/common/kvb_bf16_fix24.sv
rtl/common/kvb_fix24_to_fp32.sv
tests/unit/fp/kvb_fp_tb.sv
