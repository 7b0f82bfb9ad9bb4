# registers of release 1.0 whose next state the change alters; new registers are found by name
u_ahb_regs.hrdata[0]
u_ahb_regs.hrdata[4]
u_ahb_regs.irq
