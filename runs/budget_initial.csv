level,group,direction,budget_ps,used_ps,instance,left_ps,pin,timed,pins
imc_bnk,wr0_*,input,550.0,654.2,u_bnk1,-104.2,u_bnk1/wr0_link[3],290,299
imc_bnk,wr1_*,input,550.0,576.4,u_bnk1,-26.4,u_bnk1/wr1_index[4],290,299
imc_bnk,fp_req,input,550.0,281.6,u_bnk0,268.4,u_bnk0/fp_req[1],4,4
imc_bnk,"fp_*, crd_return",output,550.0,460.9,u_bnk3,89.1,u_bnk3/fp_addr[7],29,29
imc_bnk,"rd_*, free_*",input,300.0,198.3,u_bnk3,101.7,u_bnk3/rd_addr[1],22,22
imc_bnk,"rd_data_*, free_drop",output,300.0,585.0,u_bnk0,-285.0,u_bnk0/free_drop,290,290
imc_bnk,hdr_in_*,input,500.0,334.7,u_bnk2,165.3,u_bnk2/hdr_in_data[108],385,385
imc_bnk,hdr_out_*,output,500.0,533.1,u_bnk1,-33.1,u_bnk1/hdr_out_data[214],385,385
imc_bnk,rst_n,input,550.0,545.8,u_bnk0,4.2,u_bnk0/rst_n,1,1
imc_sch,b0_*,output,550.0,606.2,u_sch,-56.2,u_sch/b0_wr0_data[17],584,602
imc_sch,b0_*,input,550.0,283.3,u_sch,266.7,u_sch/b0_fp_addr[1],29,29
imc_sch,b1_*,output,550.0,644.8,u_sch,-94.8,u_sch/b1_wr0_link[10],584,602
imc_sch,b1_*,input,550.0,189.3,u_sch,360.7,u_sch/b1_fp_addr[5],29,29
imc_sch,b2_*,output,550.0,686.8,u_sch,-136.8,u_sch/b2_wr1_data[204],584,602
imc_sch,b2_*,input,550.0,192.5,u_sch,357.5,u_sch/b2_fp_addr[5],29,29
imc_sch,b3_*,output,550.0,954.6,u_sch,-404.6,u_sch/b3_wr0_data[128],584,602
imc_sch,b3_*,input,550.0,318.3,u_sch,231.7,u_sch/b3_fp_level[2],29,29
imc_sch,ing_*,input,250.0,319.9,u_sch,-69.9,u_sch/ing_data[864],1104,1104
imc_sch,dsc_*,output,450.0,498.9,u_sch,-48.9,u_sch/dsc_valid[2],217,245
imc_sch,dsc_*,input,450.0,393.5,u_sch,56.5,u_sch/dsc_credit[4],5,5
imc_sch,evt_*,output,450.0,113.9,u_sch,336.1,u_sch/evt_session[3],52,52
imc_sch,rb_*,input,450.0,425.1,u_sch,24.9,u_sch/rb_addr[3],27,38
imc_sch,rb_*,output,450.0,549.7,u_sch,-99.7,u_sch/rb_ack,22,33
imc_sch,rst_n,input,550.0,257.9,u_sch,292.1,u_sch/rst_n,1,1
