# Tie the test_mode input of cluster 3's reset synchronizer low
/^  pru_reset_sync u_rx_reset3 ($/,/^  );$/s/\.test_mode (test_mode)/.test_mode (1'b0)/
