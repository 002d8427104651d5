# axil_bvalid loses its reset value, so it holds the unknown start state
/^      axil_bvalid <= 1'b0;$/d
