# registers of engineering change 1 that stay out of the scan chains
# The eight chains keep the order and length of release 1.0, so the test patterns made for it apply
# unchanged. These nine registers are 0.2 % of the block's, and their stuck-at faults are left to the
# functional tests. Four are synchronizer stages, which the chains could not observe across the
# crossing anyway.
u_ahb_regs.irq_status[4]$_DFF_PN0_
u_ahb_regs.irq_enable[4]$_DFF_PN0_
u_cfg_cdc.truncate_toggle$_DFFE_PN0P_
u_cfg_cdc.truncate_held$_DFF_PN0_
u_cfg_cdc.truncate_seen$_DFF_PN0_
u_cfg_cdc.u_truncate_sync.stage1$_DFF_PN0_
u_cfg_cdc.u_truncate_sync.stage2$_DFF_PN0_
u_cfg_cdc.u_truncate_seen_sync.stage1$_DFF_PN0_
u_cfg_cdc.u_truncate_seen_sync.stage2$_DFF_PN0_
