s/^power_mw [0-9.]* /power_mw 160.000 /
