# Registers whose next state differs between the frozen and the patched synthesis of the top
u_ctrl.u_axi.axi_rdata[0]
u_ctrl.u_axi.axi_rdata[1]
u_ctrl.u_axi.axi_rdata[2]
u_ctrl.u_axi.axi_rdata[3]
u_ctrl.u_axi.axi_rdata[4]
u_ctrl.u_axi.axi_rdata[5]
u_ctrl.u_axi.axi_rdata[6]
u_ctrl.u_axi.axi_rdata[7]
u_ctrl.u_axi.axi_rdata[8]
u_ctrl.u_axi.axi_rdata[9]
u_ctrl.u_axi.axi_rdata[10]
u_ctrl.u_axi.axi_rdata[11]
u_ctrl.u_axi.axi_rdata[12]
u_ctrl.u_axi.axi_rdata[13]
u_ctrl.u_axi.axi_rdata[14]
u_ctrl.u_axi.axi_rdata[15]
u_ctrl.u_axi.read_error
u_ctrl.u_axi.write_error
