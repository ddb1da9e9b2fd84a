s/lookup_valid = ackn_valid | (link_active & ~link_clear & timeout_fire);/lookup_valid = ackn_valid | (1'b1 \& ~link_clear \& timeout_fire);/
