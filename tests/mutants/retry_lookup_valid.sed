s/lookup_valid = link_active & ~link_clear & (ackn_valid | timeout_fire);/lookup_valid = link_active \& 1'b1 \& (ackn_valid | timeout_fire);/
