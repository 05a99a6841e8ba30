s/^electrical slew 0 /electrical slew 3 /
