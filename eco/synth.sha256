2e48fdb4e50aabac0872eb82d6e16d1297d025cb819f4751f23c3cfe663ee1a7  leakage_canceller.v
