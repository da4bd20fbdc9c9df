cand_valid[0]$_DFF_PN0_ u_collector.cand_filled[0]$_DFF_PN0_
cand_valid[1]$_DFF_PN0_ u_collector.cand_filled[1]$_DFF_PN0_
cand_valid[2]$_DFF_PN0_ u_collector.cand_filled[2]$_DFF_PN0_
cand_valid[3]$_DFF_PN0_ u_collector.cand_filled[3]$_DFF_PN0_
