chain 0 has 588 flops, the chain report gives 587
