# memory depth two, nine macros
set core_width 182.088
set core_height 113.670
