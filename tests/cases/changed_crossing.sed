s/^to = \["u_reset_sync.meta", "u_reset_sync.released"\]$/to = ["u_reset_sync.meta"]/
