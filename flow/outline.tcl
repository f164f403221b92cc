# Standard cells with scan 18551 um2, macros 12640 um2, core 67801 um2 (46.0 % used)
set core_rows 861
set core_sites 5401
set core_margin 2.16
