s/lookup_valid = ackn_valid | (link_active & ~link_clear & timeout_fire);/lookup_valid = ackn_valid | (link_active \& 1'b1 \& timeout_fire);/
