{
 "design": "spare_cases",
 "pitch_um": 300.0,
 "reach_um": 200.0,
 "kinds": {
  "nand2_1": 2,
  "nor2_1": 2,
  "inv_2": 2,
  "buf_4": 2,
  "mux2_1": 2,
  "nand3_1": 1,
  "nor3_1": 1,
  "a21oi_1": 1,
  "o21ai_1": 1,
  "xor2_1": 1,
  "xnor2_1": 1,
  "dlygate4sd3_1": 1,
  "sdfrbp_1": 2,
  "antennanp": 2
 },
 "clusters": [
  {
   "name": "c0",
   "x_um": 150.0,
   "y_um": 100.0,
   "origin": "grid",
   "tielo": {
    "inst": "spare_c0_tielo",
    "net": "spare_c0_lo"
   },
   "tiehi": {
    "inst": "spare_c0_tiehi"
   },
   "spares": [
    {
     "inst": "spare_c0_nand2_1_1",
     "master": "sg13g2_nand2_1",
     "kind": "nand2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_nor2_1_0",
     "master": "sg13g2_nor2_1",
     "kind": "nor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_nor2_1_1",
     "master": "sg13g2_nor2_1",
     "kind": "nor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_inv_2_0",
     "master": "sg13g2_inv_2",
     "kind": "inv_2",
     "inputs": [
      "A"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_inv_2_1",
     "master": "sg13g2_inv_2",
     "kind": "inv_2",
     "inputs": [
      "A"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_buf_4_0",
     "master": "sg13g2_buf_4",
     "kind": "buf_4",
     "inputs": [
      "A"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c0_buf_4_1",
     "master": "sg13g2_buf_4",
     "kind": "buf_4",
     "inputs": [
      "A"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c0_mux2_1_0",
     "master": "sg13g2_mux2_1",
     "kind": "mux2_1",
     "inputs": [
      "A0",
      "A1",
      "S"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c0_mux2_1_1",
     "master": "sg13g2_mux2_1",
     "kind": "mux2_1",
     "inputs": [
      "A0",
      "A1",
      "S"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c0_nand3_1_0",
     "master": "sg13g2_nand3_1",
     "kind": "nand3_1",
     "inputs": [
      "A",
      "B",
      "C"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_nor3_1_0",
     "master": "sg13g2_nor3_1",
     "kind": "nor3_1",
     "inputs": [
      "A",
      "B",
      "C"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_a21oi_1_0",
     "master": "sg13g2_a21oi_1",
     "kind": "a21oi_1",
     "inputs": [
      "A1",
      "A2",
      "B1"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_o21ai_1_0",
     "master": "sg13g2_o21ai_1",
     "kind": "o21ai_1",
     "inputs": [
      "A1",
      "A2",
      "B1"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_xor2_1_0",
     "master": "sg13g2_xor2_1",
     "kind": "xor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c0_xnor2_1_0",
     "master": "sg13g2_xnor2_1",
     "kind": "xnor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c0_dlygate4sd3_1_0",
     "master": "sg13g2_dlygate4sd3_1",
     "kind": "dlygate4sd3_1",
     "inputs": [
      "A"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c0_sdfrbp_1_0",
     "master": "sg13g2_sdfrbp_1",
     "kind": "sdfrbp_1",
     "inputs": [
      "D",
      "SCD",
      "SCE",
      "CLK",
      "RESET_B"
     ],
     "outputs": [
      "Q",
      "Q_N"
     ]
    },
    {
     "inst": "spare_c0_sdfrbp_1_1",
     "master": "sg13g2_sdfrbp_1",
     "kind": "sdfrbp_1",
     "inputs": [
      "D",
      "SCD",
      "SCE",
      "CLK",
      "RESET_B"
     ],
     "outputs": [
      "Q",
      "Q_N"
     ]
    },
    {
     "inst": "spare_c0_antennanp_0",
     "master": "sg13g2_antennanp",
     "kind": "antennanp",
     "inputs": [],
     "outputs": []
    },
    {
     "inst": "spare_c0_antennanp_1",
     "master": "sg13g2_antennanp",
     "kind": "antennanp",
     "inputs": [],
     "outputs": []
    }
   ]
  },
  {
   "name": "c1",
   "x_um": 450.0,
   "y_um": 100.0,
   "origin": "grid",
   "tielo": {
    "inst": "spare_c1_tielo",
    "net": "spare_c1_lo"
   },
   "tiehi": {
    "inst": "spare_c1_tiehi"
   },
   "spares": [
    {
     "inst": "spare_c1_nand2_1_0",
     "master": "sg13g2_nand2_1",
     "kind": "nand2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_nand2_1_1",
     "master": "sg13g2_nand2_1",
     "kind": "nand2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_nor2_1_0",
     "master": "sg13g2_nor2_1",
     "kind": "nor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_nor2_1_1",
     "master": "sg13g2_nor2_1",
     "kind": "nor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_inv_2_0",
     "master": "sg13g2_inv_2",
     "kind": "inv_2",
     "inputs": [
      "A"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_inv_2_1",
     "master": "sg13g2_inv_2",
     "kind": "inv_2",
     "inputs": [
      "A"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_buf_4_0",
     "master": "sg13g2_buf_4",
     "kind": "buf_4",
     "inputs": [
      "A"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c1_buf_4_1",
     "master": "sg13g2_buf_4",
     "kind": "buf_4",
     "inputs": [
      "A"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c1_mux2_1_0",
     "master": "sg13g2_mux2_1",
     "kind": "mux2_1",
     "inputs": [
      "A0",
      "A1",
      "S"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c1_mux2_1_1",
     "master": "sg13g2_mux2_1",
     "kind": "mux2_1",
     "inputs": [
      "A0",
      "A1",
      "S"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c1_nand3_1_0",
     "master": "sg13g2_nand3_1",
     "kind": "nand3_1",
     "inputs": [
      "A",
      "B",
      "C"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_nor3_1_0",
     "master": "sg13g2_nor3_1",
     "kind": "nor3_1",
     "inputs": [
      "A",
      "B",
      "C"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_a21oi_1_0",
     "master": "sg13g2_a21oi_1",
     "kind": "a21oi_1",
     "inputs": [
      "A1",
      "A2",
      "B1"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_o21ai_1_0",
     "master": "sg13g2_o21ai_1",
     "kind": "o21ai_1",
     "inputs": [
      "A1",
      "A2",
      "B1"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_xor2_1_0",
     "master": "sg13g2_xor2_1",
     "kind": "xor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c1_xnor2_1_0",
     "master": "sg13g2_xnor2_1",
     "kind": "xnor2_1",
     "inputs": [
      "A",
      "B"
     ],
     "outputs": [
      "Y"
     ]
    },
    {
     "inst": "spare_c1_dlygate4sd3_1_0",
     "master": "sg13g2_dlygate4sd3_1",
     "kind": "dlygate4sd3_1",
     "inputs": [
      "A"
     ],
     "outputs": [
      "X"
     ]
    },
    {
     "inst": "spare_c1_sdfrbp_1_0",
     "master": "sg13g2_sdfrbp_1",
     "kind": "sdfrbp_1",
     "inputs": [
      "D",
      "SCD",
      "SCE",
      "CLK",
      "RESET_B"
     ],
     "outputs": [
      "Q",
      "Q_N"
     ]
    },
    {
     "inst": "spare_c1_sdfrbp_1_1",
     "master": "sg13g2_sdfrbp_1",
     "kind": "sdfrbp_1",
     "inputs": [
      "D",
      "SCD",
      "SCE",
      "CLK",
      "RESET_B"
     ],
     "outputs": [
      "Q",
      "Q_N"
     ]
    },
    {
     "inst": "spare_c1_antennanp_0",
     "master": "sg13g2_antennanp",
     "kind": "antennanp",
     "inputs": [],
     "outputs": []
    },
    {
     "inst": "spare_c1_antennanp_1",
     "master": "sg13g2_antennanp",
     "kind": "antennanp",
     "inputs": [],
     "outputs": []
    }
   ]
  }
 ]
}
