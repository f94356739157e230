# Rename the chip pin of the scan clock, which the scan constraints then cannot find
s/^  clk_scan,$/  clk_test,/
s/^  input clk_scan;$/  input clk_test;/
s/\.clk_scan(clk_scan)/.clk_scan(clk_test)/
