s/lookup_valid = link_active & ~link_clear & (ackn_valid | timeout_fire);/lookup_valid = 1'b1 \& ~link_clear \& (ackn_valid | timeout_fire);/
