# Hold cells that the top's ECO adds ahead of named endpoints after its repair, one line each: the endpoint's
# pin and the cell. The router's timing reads these bank-group scan inputs 10 to 13 ps better at FF than the
# sign-off's extraction does, so its hold repair leaves them alone. Each endpoint here had less than 5 ps of FF
# hold in the sign-off's whole run of the top on the layout routed from M2 (u_bank_group1.wr_data_q[104] at
# -0.7 ps, wr_data_q[109] at +3.1 ps, both fed from u_clock_root.bank_rst_n[1] on the scan chain).
u_bank_group1.wr_data_q[104]$_DFF_P_/SI HB1xp67_ASAP7_75t_R
u_bank_group1.wr_data_q[109]$_DFF_P_/SI HB1xp67_ASAP7_75t_R
