changed u_hits.out_count_q[0]$_DFF_PN0_
changed u_hits.out_count_q[1]$_DFF_PN0_
changed u_hits.out_count_q[2]$_DFF_PN0_
changed u_hits.out_count_q[3]$_DFF_PN0_
changed u_hits.out_count_q[4]$_DFF_PN0_
changed u_hits.out_count_q[5]$_DFF_PN0_
changed u_hits.trig_out$_DFF_PN0_
changed u_regs.reg_rdata_q[0]$_DFFE_PN0P_
changed u_regs.reg_rdata_q[2]$_DFFE_PN0P_
new u_regs.trig_ctrl_q[2]$_DFFE_PN0P_
