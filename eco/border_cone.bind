# Cone port, layout cell and pin
# A register's QN gives an input. The D of the output register stands for
# the speckle term of the cell that drives it, which the change script picks.
# The selects are the nets that are high when any or none of the named
# registers is high.
x_min_n           u_output.region_word[{bit+33}]$_DFFE_PP_     QN
x_max_n           u_output.region_word[{bit+45}]$_DFFE_PP_     QN
y_min_n           u_output.region_word[{bit+57}]$_DFFE_PP_     QN
y_max_n           u_output.region_word[{bit+69}]$_DFFE_PP_     QN
context_width_n   u_output.context_width[0][{bit}]$_DFFE_PP_   QN
config_width_n    u_input.cfg_width[{bit}]$_DFF_P_             QN
context_height_n  u_output.context_height[0][{bit}]$_DFFE_PP_  QN
config_height_n   u_input.cfg_height[{bit}]$_DFF_P_            QN
use_context       u_output.context_count                        any
use_config        u_output.context_count                        none
speckle_term      u_output.beat_data[116]$_DFFE_PP_            D
speckle_kept      u_output.beat_data[116]$_DFFE_PP_            D
