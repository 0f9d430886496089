set "::so::activity(clk)" {2.39979e+08 0.499998}
set "::so::activity(apb_clk)" {9.96503e+07 0.499995}
set "::so::activity(rst_n)" {2505.92 0.999402}
set "::so::activity(smp_valid)" {5011.83 0.72408}
set "::so::activity(u_output.out_tvalid\$_DFFE_PP0P_.CLK)" {2.39979e+08 0.499998}
set "::so::activity(u_output.out_tvalid\$_DFFE_PP0P_.Q)" {25059.2 0.00177517}
