s/\.A1(revision_net_high_0)/.A1(revision_net_low_0)/
