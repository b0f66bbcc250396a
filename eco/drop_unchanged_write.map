# the registers added by the change, then the base registers that they stand for
allocator.fl_changed[0]$_DFF_P_ allocator.fl_changed[1]$_DFF_P_ : allocator.fl_covered[0]$_DFF_P_ allocator.fl_covered[1]$_DFF_P_
allocator.fl_changed[2]$_DFF_P_ allocator.fl_changed[3]$_DFF_P_ : allocator.fl_covered[2]$_DFF_P_ allocator.fl_covered[3]$_DFF_P_
