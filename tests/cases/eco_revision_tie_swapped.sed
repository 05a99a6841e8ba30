s/\.A1(eco1_net_revision_low_0)/.A1(eco1_net_revision_high_0)/
