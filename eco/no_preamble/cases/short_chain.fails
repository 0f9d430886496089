scan_chains
