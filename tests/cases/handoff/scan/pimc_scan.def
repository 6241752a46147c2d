VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;

SCANCHAINS 16 ;
  - chain0
    + START PIN scan_in[0]
    + ORDERED
      chain_0_flop_0 ( IN SI ) ( OUT QN )
      chain_0_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[0] ;
  - chain1
    + START PIN scan_in[1]
    + ORDERED
      chain_1_flop_0 ( IN SI ) ( OUT QN )
      chain_1_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[1] ;
  - chain2
    + START PIN scan_in[2]
    + ORDERED
      chain_2_flop_0 ( IN SI ) ( OUT QN )
      chain_2_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[2] ;
  - chain3
    + START PIN scan_in[3]
    + ORDERED
      chain_3_flop_1 ( IN SI ) ( OUT QN )
      chain_3_flop_0 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[3] ;
  - chain4
    + START PIN scan_in[4]
    + ORDERED
      chain_4_flop_0 ( IN SI ) ( OUT QN )
      chain_4_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[4] ;
  - chain5
    + START PIN scan_in[5]
    + ORDERED
      chain_5_flop_0 ( IN SI ) ( OUT QN )
      chain_5_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[5] ;
  - chain6
    + START PIN scan_in[6]
    + ORDERED
      chain_6_flop_0 ( IN SI ) ( OUT QN )
      chain_6_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[6] ;
  - chain7
    + START PIN scan_in[7]
    + ORDERED
      chain_7_flop_0 ( IN SI ) ( OUT QN )
      chain_7_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[7] ;
  - chain8
    + START PIN scan_in[8]
    + ORDERED
      chain_8_flop_0 ( IN SI ) ( OUT QN )
      chain_8_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[8] ;
  - chain9
    + START PIN scan_in[9]
    + ORDERED
      chain_9_flop_0 ( IN SI ) ( OUT QN )
      chain_9_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[9] ;
  - chain10
    + START PIN scan_in[10]
    + ORDERED
      chain_10_flop_0 ( IN SI ) ( OUT QN )
      chain_10_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[10] ;
  - chain11
    + START PIN scan_in[11]
    + ORDERED
      chain_11_flop_0 ( IN SI ) ( OUT QN )
      chain_11_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[11] ;
  - chain12
    + START PIN scan_in[12]
    + ORDERED
      chain_12_flop_0 ( IN SI ) ( OUT QN )
      chain_12_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[12] ;
  - chain13
    + START PIN scan_in[13]
    + ORDERED
      chain_13_flop_0 ( IN SI ) ( OUT QN )
      chain_13_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[13] ;
  - chain14
    + START PIN scan_in[14]
    + ORDERED
      chain_14_flop_0 ( IN SI ) ( OUT QN )
      chain_14_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[14] ;
  - chain15
    + START PIN scan_in[15]
    + ORDERED
      chain_15_flop_0 ( IN SI ) ( OUT QN )
      chain_15_flop_1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[15] ;
END SCANCHAINS

END DESIGN
