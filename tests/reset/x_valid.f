tests/reset/x_valid_top.sv
