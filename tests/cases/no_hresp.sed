/^ *assign hresp = 1'b0;$/d
