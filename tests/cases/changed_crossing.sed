s/^to = \["u_reset_sync.meta", "u_reset_sync.released", "u_sreset_hclk_sync.meta", "u_sreset_hclk_sync.released"\]$/to = ["u_reset_sync.meta"]/
