chain 0 length 587 apb_clk 0 clk 587 lockup 0 first g_worker\[0\].u_worker.held_symbol\[22\]$_DFFE_PP0P_ last u_frontend.u_queue.port_data\[12\]$_DFF_PP0_
chain 1 length 589 apb_clk 0 clk 589 lockup 0 first g_worker\[0\].u_worker.u_llr.total\[1\]\[0\]\[0\]$_DFFE_PP0P_ last g_worker\[3\].u_worker.u_sequencer.request_index\[2\]$_DFF_PP0_
chain 2 length 588 apb_clk 0 clk 588 lockup 0 first u_frontend.u_queue.port_data\[9\]$_DFF_PP0_ last g_worker\[3\].u_worker.held_symbol\[0\]$_DFFE_PP0P_
chain 3 length 589 apb_clk 48 clk 541 lockup 1 first u_apb.u_status_receiver.ack$_DFF_PP0_ last u_frontend.u_framer.dropped_count\[5\]$_DFFE_PP0P_
chain 4 length 588 apb_clk 0 clk 588 lockup 0 first g_worker\[0\].u_worker.u_llr.code_zero\[4\]$_DFF_PP0_ last g_worker\[2\].u_worker.u_llr.decision$_DFF_PP0_
chain 5 length 589 apb_clk 0 clk 589 lockup 0 first g_worker\[1\].u_worker.symbol\[1\]$_DFF_PP0_ last g_worker\[2\].u_worker.u_llr.total\[1\]\[0\]\[5\]$_DFFE_PP0P_
chain 6 length 588 apb_clk 91 clk 497 lockup 1 first u_apb.u_status_receiver.data_out\[16\]$_DFFE_PP0P_ last u_apb.u_status_sender.held\[11\]$_DFFE_PP_
chain 7 length 589 apb_clk 0 clk 589 lockup 0 first g_worker\[2\].u_worker.staging\[2\]$_DFFE_PP0P_ last g_worker\[2\].u_worker.metric_word\[17\]$_DFFE_PP0P_
