s/assign rst_out_n = scan_mode ? rst_in_n : stage2;/assign rst_out_n = 1'b1;/
