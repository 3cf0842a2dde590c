# the flow's settings with an outline of 471 rows, whose notch edge falls mid-row
source flow/settings.tcl
set core_width 254.340
set core_height 127.170
set notch_width 101.736
set notch_height 63.585
