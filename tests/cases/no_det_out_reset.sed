/^ *det_out u_det_out (/,/);/ s/\(\.reset_n *\)(sreset_n)/\1(1'b1)/
