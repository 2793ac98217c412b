# registers whose next state the RTL change reaches, by instance name without the synthesis suffix

# configuration writes, refused while the coprocessor is busy
u_regs.ag0_step*
u_regs.ag1_step*
u_regs.wr_step*
u_regs.wr_config*
u_cop.u_ag0.ptr*
u_cop.u_ag1.ptr*
u_cop.u_reswr.pointer*
u_cop.u_coef.coef*

# refused-write flag and its STATUS bit
u_regs.config_refused
u_regs.bus_rdata*

# ID read over AHB
u_bridge.hold_rdata*

# outputs that the layout drives and synthesis leaves tied: the scan chains' ends
!scan_out*
