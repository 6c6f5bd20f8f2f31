set pins_north {clk_smp clk_rpt scan_clk rst_n scan_en scan_mode smp_* cfg_* det_* rd_*}
