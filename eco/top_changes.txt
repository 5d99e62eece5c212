# Registers of the top whose next state the change alters: the hub's read data bits that carry the revision.
changed u_reg_hub.result_rdata[16]$_DFFE_PP_
changed u_reg_hub.result_rdata[17]$_DFFE_PP_
changed u_reg_hub.result_rdata[18]$_DFFE_PP_
changed u_reg_hub.result_rdata[19]$_DFFE_PP_
changed u_reg_hub.result_rdata[20]$_DFFE_PP_
changed u_reg_hub.result_rdata[21]$_DFFE_PP_
changed u_reg_hub.result_rdata[22]$_DFFE_PP_
changed u_reg_hub.result_rdata[23]$_DFFE_PP_
