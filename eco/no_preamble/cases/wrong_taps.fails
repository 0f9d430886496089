fanout_taps
