# Registers whose next state revision B changes: bit 0 of each lane nibble,
# the handshake registers, CTRL_PENDING's read data bit and the snapshot's clock gate
u_dec_port.g_fifo[0].u_entry.q[23]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[23]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[23]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[23]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[23]$_DFF_P_
u_dec_port.u_output.q[16]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[27]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[27]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[27]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[27]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[27]$_DFF_P_
u_dec_port.u_output.q[20]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[31]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[31]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[31]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[31]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[31]$_DFF_P_
u_dec_port.u_output.q[24]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[35]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[35]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[35]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[35]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[35]$_DFF_P_
u_dec_port.u_output.q[28]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[39]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[39]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[39]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[39]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[39]$_DFF_P_
u_dec_port.u_output.q[32]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[43]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[43]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[43]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[43]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[43]$_DFF_P_
u_dec_port.u_output.q[36]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[47]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[47]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[47]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[47]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[47]$_DFF_P_
u_dec_port.u_output.q[40]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[51]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[51]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[51]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[51]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[51]$_DFF_P_
u_dec_port.u_output.q[44]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[55]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[55]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[55]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[55]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[55]$_DFF_P_
u_dec_port.u_output.q[48]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[59]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[59]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[59]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[59]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[59]$_DFF_P_
u_dec_port.u_output.q[52]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[63]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[63]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[63]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[63]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[63]$_DFF_P_
u_dec_port.u_output.q[56]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[67]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[67]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[67]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[67]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[67]$_DFF_P_
u_dec_port.u_output.q[60]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[71]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[71]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[71]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[71]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[71]$_DFF_P_
u_dec_port.u_output.q[64]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[75]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[75]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[75]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[75]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[75]$_DFF_P_
u_dec_port.u_output.q[68]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[79]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[79]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[79]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[79]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[79]$_DFF_P_
u_dec_port.u_output.q[72]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[83]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[83]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[83]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[83]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[83]$_DFF_P_
u_dec_port.u_output.q[76]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[87]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[87]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[87]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[87]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[87]$_DFF_P_
u_dec_port.u_output.q[80]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[91]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[91]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[91]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[91]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[91]$_DFF_P_
u_dec_port.u_output.q[84]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[95]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[95]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[95]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[95]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[95]$_DFF_P_
u_dec_port.u_output.q[88]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[99]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[99]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[99]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[99]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[99]$_DFF_P_
u_dec_port.u_output.q[92]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[103]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[103]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[103]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[103]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[103]$_DFF_P_
u_dec_port.u_output.q[96]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[107]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[107]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[107]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[107]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[107]$_DFF_P_
u_dec_port.u_output.q[100]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[111]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[111]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[111]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[111]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[111]$_DFF_P_
u_dec_port.u_output.q[104]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[115]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[115]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[115]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[115]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[115]$_DFF_P_
u_dec_port.u_output.q[108]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[119]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[119]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[119]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[119]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[119]$_DFF_P_
u_dec_port.u_output.q[112]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[123]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[123]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[123]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[123]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[123]$_DFF_P_
u_dec_port.u_output.q[116]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[127]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[127]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[127]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[127]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[127]$_DFF_P_
u_dec_port.u_output.q[120]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[131]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[131]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[131]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[131]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[131]$_DFF_P_
u_dec_port.u_output.q[124]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[135]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[135]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[135]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[135]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[135]$_DFF_P_
u_dec_port.u_output.q[128]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[139]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[139]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[139]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[139]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[139]$_DFF_P_
u_dec_port.u_output.q[132]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[143]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[143]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[143]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[143]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[143]$_DFF_P_
u_dec_port.u_output.q[136]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[147]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[147]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[147]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[147]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[147]$_DFF_P_
u_dec_port.u_output.q[140]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[151]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[151]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[151]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[151]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[151]$_DFF_P_
u_dec_port.u_output.q[144]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[155]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[155]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[155]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[155]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[155]$_DFF_P_
u_dec_port.u_output.q[148]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[159]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[159]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[159]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[159]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[159]$_DFF_P_
u_dec_port.u_output.q[152]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[163]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[163]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[163]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[163]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[163]$_DFF_P_
u_dec_port.u_output.q[156]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[167]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[167]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[167]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[167]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[167]$_DFF_P_
u_dec_port.u_output.q[160]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[171]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[171]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[171]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[171]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[171]$_DFF_P_
u_dec_port.u_output.q[164]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[175]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[175]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[175]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[175]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[175]$_DFF_P_
u_dec_port.u_output.q[168]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[179]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[179]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[179]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[179]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[179]$_DFF_P_
u_dec_port.u_output.q[172]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[183]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[183]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[183]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[183]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[183]$_DFF_P_
u_dec_port.u_output.q[176]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[187]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[187]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[187]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[187]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[187]$_DFF_P_
u_dec_port.u_output.q[180]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[191]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[191]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[191]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[191]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[191]$_DFF_P_
u_dec_port.u_output.q[184]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[195]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[195]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[195]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[195]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[195]$_DFF_P_
u_dec_port.u_output.q[188]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[199]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[199]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[199]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[199]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[199]$_DFF_P_
u_dec_port.u_output.q[192]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[203]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[203]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[203]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[203]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[203]$_DFF_P_
u_dec_port.u_output.q[196]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[207]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[207]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[207]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[207]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[207]$_DFF_P_
u_dec_port.u_output.q[200]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[211]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[211]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[211]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[211]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[211]$_DFF_P_
u_dec_port.u_output.q[204]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[215]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[215]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[215]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[215]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[215]$_DFF_P_
u_dec_port.u_output.q[208]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[219]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[219]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[219]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[219]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[219]$_DFF_P_
u_dec_port.u_output.q[212]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[223]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[223]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[223]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[223]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[223]$_DFF_P_
u_dec_port.u_output.q[216]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[227]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[227]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[227]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[227]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[227]$_DFF_P_
u_dec_port.u_output.q[220]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[231]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[231]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[231]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[231]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[231]$_DFF_P_
u_dec_port.u_output.q[224]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[235]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[235]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[235]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[235]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[235]$_DFF_P_
u_dec_port.u_output.q[228]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[239]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[239]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[239]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[239]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[239]$_DFF_P_
u_dec_port.u_output.q[232]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[243]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[243]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[243]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[243]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[243]$_DFF_P_
u_dec_port.u_output.q[236]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[247]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[247]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[247]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[247]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[247]$_DFF_P_
u_dec_port.u_output.q[240]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[251]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[251]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[251]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[251]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[251]$_DFF_P_
u_dec_port.u_output.q[244]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[255]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[255]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[255]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[255]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[255]$_DFF_P_
u_dec_port.u_output.q[248]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[259]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[259]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[259]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[259]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[259]$_DFF_P_
u_dec_port.u_output.q[252]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[263]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[263]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[263]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[263]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[263]$_DFF_P_
u_dec_port.u_output.q[256]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[267]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[267]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[267]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[267]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[267]$_DFF_P_
u_dec_port.u_output.q[260]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[271]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[271]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[271]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[271]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[271]$_DFF_P_
u_dec_port.u_output.q[264]$_DFF_P_
u_dec_port.g_fifo[0].u_entry.q[275]$_DFF_P_
u_dec_port.g_fifo[1].u_entry.q[275]$_DFF_P_
u_dec_port.g_fifo[2].u_entry.q[275]$_DFF_P_
u_dec_port.g_fifo[3].u_entry.q[275]$_DFF_P_
u_dec_port.g_fifo[4].u_entry.q[275]$_DFF_P_
u_dec_port.u_output.q[268]$_DFF_P_
u_apb_regs.u_control_request_sync.first_stage$_SDFF_PP0_
u_apb_regs.u_control_request_sync.second_stage$_SDFF_PP0_
u_apb_regs.u_control_ack_sync.first_stage$_SDFF_PP0_
u_apb_regs.u_control_ack_sync.second_stage$_SDFF_PP0_
u_apb_regs.u_counter_request_sync.first_stage$_SDFF_PP0_
u_apb_regs.u_counter_request_sync.second_stage$_SDFF_PP0_
u_apb_regs.u_counter_ack_sync.first_stage$_SDFF_PP0_
u_apb_regs.u_counter_ack_sync.second_stage$_SDFF_PP0_
u_apb_regs.control_ack$_SDFF_PP0_
u_apb_regs.counter_ack$_SDFF_PP0_
u_apb_regs.counter_request$_SDFFE_PP0P_
u_apb_regs.u_read_data.q[0]$_SDFF_PP0_
u_apb_regs.u_snapshot.g_plain.u_gate.u_icg
