# register added by the change, then the base registers whose OR it replaces
allocator.fl_changed[0]$_DFF_P_ allocator.fl_covered[0]$_DFF_P_ allocator.fl_covered[1]$_DFF_P_
allocator.fl_changed[1]$_DFF_P_ allocator.fl_covered[2]$_DFF_P_ allocator.fl_covered[3]$_DFF_P_
