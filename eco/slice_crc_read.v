// Slice signature ECO: the ring node's read-back of status bytes 14 to 17 (SLICE_CRC) at
// addresses 8F to 92, as a patch on release 1.0's read multiplexer, in kit cells. This file
// is the patch's source; no tool generates it. In release 1.0 those addresses read 0, so
// each bit of the output register's next value is the release's next value ORed with the
// addressed signature byte while a register read of one of the four addresses is under
// way out of ring reset. Inputs name a register's pin (its QN, or for the old next value
// its D) or a port; each output is the new D of the register that it names.
// flow/slice_crc_diff.py checks every output against the patched synthesis before the
// patch is used.
module slice_crc_read (
  \u_ring_node.address_q[0]/QN ,
  \u_ring_node.address_q[1]/QN ,
  \u_ring_node.address_q[2]/QN ,
  \u_ring_node.address_q[3]/QN ,
  \u_ring_node.address_q[4]/QN ,
  \u_ring_node.address_q[5]/QN ,
  \u_ring_node.address_q[6]/QN ,
  \u_ring_node.address_q[7]/QN ,
  \u_ring_node.in_byte2_q/QN ,
  \u_ring_node.addressed_q/QN ,
  \u_ring_node.write_q/QN ,
  \u_ring_reset_sync.u_stage2/QN ,
  ring_in_frame,
  test_mode,
  ring_rst_n,
  \u_ring_node.out_q[0]/D ,
  \u_ring_node.out_q[1]/D ,
  \u_ring_node.out_q[2]/D ,
  \u_ring_node.out_q[3]/D ,
  \u_ring_node.out_q[4]/D ,
  \u_ring_node.out_q[5]/D ,
  \u_ring_node.out_q[6]/D ,
  \u_ring_node.out_q[7]/D ,
  \u_status_cdc.dst_data[112]/QN ,
  \u_status_cdc.dst_data[113]/QN ,
  \u_status_cdc.dst_data[114]/QN ,
  \u_status_cdc.dst_data[115]/QN ,
  \u_status_cdc.dst_data[116]/QN ,
  \u_status_cdc.dst_data[117]/QN ,
  \u_status_cdc.dst_data[118]/QN ,
  \u_status_cdc.dst_data[119]/QN ,
  \u_status_cdc.dst_data[120]/QN ,
  \u_status_cdc.dst_data[121]/QN ,
  \u_status_cdc.dst_data[122]/QN ,
  \u_status_cdc.dst_data[123]/QN ,
  \u_status_cdc.dst_data[124]/QN ,
  \u_status_cdc.dst_data[125]/QN ,
  \u_status_cdc.dst_data[126]/QN ,
  \u_status_cdc.dst_data[127]/QN ,
  \u_status_cdc.dst_data[128]/QN ,
  \u_status_cdc.dst_data[129]/QN ,
  \u_status_cdc.dst_data[130]/QN ,
  \u_status_cdc.dst_data[131]/QN ,
  \u_status_cdc.dst_data[132]/QN ,
  \u_status_cdc.dst_data[133]/QN ,
  \u_status_cdc.dst_data[134]/QN ,
  \u_status_cdc.dst_data[135]/QN ,
  \u_status_cdc.dst_data[136]/QN ,
  \u_status_cdc.dst_data[137]/QN ,
  \u_status_cdc.dst_data[138]/QN ,
  \u_status_cdc.dst_data[139]/QN ,
  \u_status_cdc.dst_data[140]/QN ,
  \u_status_cdc.dst_data[141]/QN ,
  \u_status_cdc.dst_data[142]/QN ,
  \u_status_cdc.dst_data[143]/QN ,
  \u_ring_node.out_q[0] ,
  \u_ring_node.out_q[1] ,
  \u_ring_node.out_q[2] ,
  \u_ring_node.out_q[3] ,
  \u_ring_node.out_q[4] ,
  \u_ring_node.out_q[5] ,
  \u_ring_node.out_q[6] ,
  \u_ring_node.out_q[7] 
);
  input \u_ring_node.address_q[0]/QN ;
  input \u_ring_node.address_q[1]/QN ;
  input \u_ring_node.address_q[2]/QN ;
  input \u_ring_node.address_q[3]/QN ;
  input \u_ring_node.address_q[4]/QN ;
  input \u_ring_node.address_q[5]/QN ;
  input \u_ring_node.address_q[6]/QN ;
  input \u_ring_node.address_q[7]/QN ;
  input \u_ring_node.in_byte2_q/QN ;
  input \u_ring_node.addressed_q/QN ;
  input \u_ring_node.write_q/QN ;
  input \u_ring_reset_sync.u_stage2/QN ;
  input ring_in_frame;
  input test_mode;
  input ring_rst_n;
  input \u_ring_node.out_q[0]/D ;
  input \u_ring_node.out_q[1]/D ;
  input \u_ring_node.out_q[2]/D ;
  input \u_ring_node.out_q[3]/D ;
  input \u_ring_node.out_q[4]/D ;
  input \u_ring_node.out_q[5]/D ;
  input \u_ring_node.out_q[6]/D ;
  input \u_ring_node.out_q[7]/D ;
  input \u_status_cdc.dst_data[112]/QN ;
  input \u_status_cdc.dst_data[113]/QN ;
  input \u_status_cdc.dst_data[114]/QN ;
  input \u_status_cdc.dst_data[115]/QN ;
  input \u_status_cdc.dst_data[116]/QN ;
  input \u_status_cdc.dst_data[117]/QN ;
  input \u_status_cdc.dst_data[118]/QN ;
  input \u_status_cdc.dst_data[119]/QN ;
  input \u_status_cdc.dst_data[120]/QN ;
  input \u_status_cdc.dst_data[121]/QN ;
  input \u_status_cdc.dst_data[122]/QN ;
  input \u_status_cdc.dst_data[123]/QN ;
  input \u_status_cdc.dst_data[124]/QN ;
  input \u_status_cdc.dst_data[125]/QN ;
  input \u_status_cdc.dst_data[126]/QN ;
  input \u_status_cdc.dst_data[127]/QN ;
  input \u_status_cdc.dst_data[128]/QN ;
  input \u_status_cdc.dst_data[129]/QN ;
  input \u_status_cdc.dst_data[130]/QN ;
  input \u_status_cdc.dst_data[131]/QN ;
  input \u_status_cdc.dst_data[132]/QN ;
  input \u_status_cdc.dst_data[133]/QN ;
  input \u_status_cdc.dst_data[134]/QN ;
  input \u_status_cdc.dst_data[135]/QN ;
  input \u_status_cdc.dst_data[136]/QN ;
  input \u_status_cdc.dst_data[137]/QN ;
  input \u_status_cdc.dst_data[138]/QN ;
  input \u_status_cdc.dst_data[139]/QN ;
  input \u_status_cdc.dst_data[140]/QN ;
  input \u_status_cdc.dst_data[141]/QN ;
  input \u_status_cdc.dst_data[142]/QN ;
  input \u_status_cdc.dst_data[143]/QN ;
  output \u_ring_node.out_q[0] ;
  output \u_ring_node.out_q[1] ;
  output \u_ring_node.out_q[2] ;
  output \u_ring_node.out_q[3] ;
  output \u_ring_node.out_q[4] ;
  output \u_ring_node.out_q[5] ;
  output \u_ring_node.out_q[6] ;
  output \u_ring_node.out_q[7] ;
  wire a0;
  wire a1;
  wire a4;
  wire a7;
  wire byte14_n;
  wire byte15_n;
  wire byte16_n;
  wire byte17_n;
  wire data_byte;
  wire high;
  wire high_pair0;
  wire high_pair1;
  wire high_pair2;
  wire high_pair3;
  wire high_pair4;
  wire high_pair5;
  wire high_pair6;
  wire high_pair7;
  wire low_n;
  wire low_pair0;
  wire low_pair1;
  wire low_pair2;
  wire low_pair3;
  wire low_pair4;
  wire low_pair5;
  wire low_pair6;
  wire low_pair7;
  wire match_8f;
  wire match_90;
  wire match_low;
  wire not_11;
  wire out_of_reset;
  wire released;
  wire select;
  wire test_n;
  INVx1_ASAP7_75t_L u_a7 (.A(\u_ring_node.address_q[7]/QN ), .Y(a7));
  AND3x1_ASAP7_75t_L u_high (.A(a7), .B(\u_ring_node.address_q[6]/QN ), .C(\u_ring_node.address_q[5]/QN ), .Y(high));
  INVx1_ASAP7_75t_L u_a4 (.A(\u_ring_node.address_q[4]/QN ), .Y(a4));
  OR4x1_ASAP7_75t_L u_low_n (.A(\u_ring_node.address_q[3]/QN ), .B(\u_ring_node.address_q[2]/QN ), .C(\u_ring_node.address_q[1]/QN ), .D(\u_ring_node.address_q[0]/QN ), .Y(low_n));
  NOR2x1_ASAP7_75t_L u_match_8f (.A(a4), .B(low_n), .Y(match_8f));
  OR2x2_ASAP7_75t_L u_not_11 (.A(\u_ring_node.address_q[1]/QN ), .B(\u_ring_node.address_q[0]/QN ), .Y(not_11));
  AND4x1_ASAP7_75t_L u_match_90 (.A(a4), .B(\u_ring_node.address_q[3]/QN ), .C(\u_ring_node.address_q[2]/QN ), .D(not_11), .Y(match_90));
  OR2x2_ASAP7_75t_L u_match_low (.A(match_8f), .B(match_90), .Y(match_low));
  NOR3x1_ASAP7_75t_L u_data_byte (.A(\u_ring_node.in_byte2_q/QN ), .B(\u_ring_node.addressed_q/QN ), .C(ring_in_frame), .Y(data_byte));
  INVx1_ASAP7_75t_L u_test_n (.A(test_mode), .Y(test_n));
  INVx1_ASAP7_75t_L u_released (.A(\u_ring_reset_sync.u_stage2/QN ), .Y(released));
  AO22x1_ASAP7_75t_L u_out_of_reset (.A1(test_mode), .A2(ring_rst_n), .B1(test_n), .B2(released), .Y(out_of_reset));
  AND5x1_ASAP7_75t_L u_select (.A(high), .B(match_low), .C(data_byte), .D(\u_ring_node.write_q/QN ), .E(out_of_reset), .Y(select));
  INVx1_ASAP7_75t_L u_a1 (.A(\u_ring_node.address_q[1]/QN ), .Y(a1));
  INVx1_ASAP7_75t_L u_a0 (.A(\u_ring_node.address_q[0]/QN ), .Y(a0));
  NAND3x2_ASAP7_75t_L u_byte14_n (.A(select), .B(a1), .C(a0), .Y(byte14_n));
  NAND3x2_ASAP7_75t_L u_byte15_n (.A(select), .B(\u_ring_node.address_q[1]/QN ), .C(\u_ring_node.address_q[0]/QN ), .Y(byte15_n));
  NAND3x2_ASAP7_75t_L u_byte16_n (.A(select), .B(\u_ring_node.address_q[1]/QN ), .C(a0), .Y(byte16_n));
  NAND3x2_ASAP7_75t_L u_byte17_n (.A(select), .B(a1), .C(\u_ring_node.address_q[0]/QN ), .Y(byte17_n));
  OAI22x1_ASAP7_75t_L u_low_pair0 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[112]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[120]/QN ), .Y(low_pair0));
  OAI22x1_ASAP7_75t_L u_high_pair0 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[128]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[136]/QN ), .Y(high_pair0));
  OR3x1_ASAP7_75t_L u_out0 (.A(\u_ring_node.out_q[0]/D ), .B(low_pair0), .C(high_pair0), .Y(\u_ring_node.out_q[0] ));
  OAI22x1_ASAP7_75t_L u_low_pair1 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[113]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[121]/QN ), .Y(low_pair1));
  OAI22x1_ASAP7_75t_L u_high_pair1 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[129]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[137]/QN ), .Y(high_pair1));
  OR3x1_ASAP7_75t_L u_out1 (.A(\u_ring_node.out_q[1]/D ), .B(low_pair1), .C(high_pair1), .Y(\u_ring_node.out_q[1] ));
  OAI22x1_ASAP7_75t_L u_low_pair2 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[114]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[122]/QN ), .Y(low_pair2));
  OAI22x1_ASAP7_75t_L u_high_pair2 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[130]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[138]/QN ), .Y(high_pair2));
  OR3x1_ASAP7_75t_L u_out2 (.A(\u_ring_node.out_q[2]/D ), .B(low_pair2), .C(high_pair2), .Y(\u_ring_node.out_q[2] ));
  OAI22x1_ASAP7_75t_L u_low_pair3 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[115]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[123]/QN ), .Y(low_pair3));
  OAI22x1_ASAP7_75t_L u_high_pair3 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[131]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[139]/QN ), .Y(high_pair3));
  OR3x1_ASAP7_75t_L u_out3 (.A(\u_ring_node.out_q[3]/D ), .B(low_pair3), .C(high_pair3), .Y(\u_ring_node.out_q[3] ));
  OAI22x1_ASAP7_75t_L u_low_pair4 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[116]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[124]/QN ), .Y(low_pair4));
  OAI22x1_ASAP7_75t_L u_high_pair4 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[132]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[140]/QN ), .Y(high_pair4));
  OR3x1_ASAP7_75t_L u_out4 (.A(\u_ring_node.out_q[4]/D ), .B(low_pair4), .C(high_pair4), .Y(\u_ring_node.out_q[4] ));
  OAI22x1_ASAP7_75t_L u_low_pair5 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[117]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[125]/QN ), .Y(low_pair5));
  OAI22x1_ASAP7_75t_L u_high_pair5 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[133]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[141]/QN ), .Y(high_pair5));
  OR3x1_ASAP7_75t_L u_out5 (.A(\u_ring_node.out_q[5]/D ), .B(low_pair5), .C(high_pair5), .Y(\u_ring_node.out_q[5] ));
  OAI22x1_ASAP7_75t_L u_low_pair6 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[118]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[126]/QN ), .Y(low_pair6));
  OAI22x1_ASAP7_75t_L u_high_pair6 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[134]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[142]/QN ), .Y(high_pair6));
  OR3x1_ASAP7_75t_L u_out6 (.A(\u_ring_node.out_q[6]/D ), .B(low_pair6), .C(high_pair6), .Y(\u_ring_node.out_q[6] ));
  OAI22x1_ASAP7_75t_L u_low_pair7 (.A1(byte14_n), .A2(\u_status_cdc.dst_data[119]/QN ), .B1(byte15_n), .B2(\u_status_cdc.dst_data[127]/QN ), .Y(low_pair7));
  OAI22x1_ASAP7_75t_L u_high_pair7 (.A1(byte16_n), .A2(\u_status_cdc.dst_data[135]/QN ), .B1(byte17_n), .B2(\u_status_cdc.dst_data[143]/QN ), .Y(high_pair7));
  OR3x1_ASAP7_75t_L u_out7 (.A(\u_ring_node.out_q[7]/D ), .B(low_pair7), .C(high_pair7), .Y(\u_ring_node.out_q[7] ));
endmodule
