# 3 pF on one AXI data output, far beyond what its port buffer can drive in a clk_host cycle
set_load 3000 [get_ports {axi_wdata[0]}]
