# memory depth three, eleven macros
set core_width 190.512
set core_height 119.070
