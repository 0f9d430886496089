{
 "taps": [
  {
   "net": "clk_leaf_0",
   "loads_before": 5,
   "loads_after": 6
  },
  {
   "net": "mix",
   "loads_before": 4,
   "loads_after": 5
  },
  {
   "net": "rst_tree_1",
   "loads_before": 3,
   "loads_after": 4
  }
 ]
}
