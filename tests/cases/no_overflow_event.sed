s/^\(    \.fft_overflow *\)(fft_overflow & step)/\1(1'b0)/
