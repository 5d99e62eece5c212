# Registers of the partition whose next state the change alters, and the new one with the register
# whose clock, scan enable and chain place it takes.
changed u_regs.inject_arm$_DFFE_PP_
changed u_regs.cfg_rdata[9]$_SDFF_PP0_
new u_regs.inject_cont$_DFFE_PP_ like u_regs.inject_arm$_DFFE_PP_
new u_regs.inject_cont_hit$_DFF_P_ like u_regs.inject_arm$_DFFE_PP_
