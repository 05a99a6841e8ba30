# CTRL.ENABLE keeps no reset value, so corr_ready follows an unknown enable
/^ *cfg_enable <= 1'b0;$/d
