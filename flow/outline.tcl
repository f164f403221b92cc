# Standard cells with scan 22795 um2, macros 12640 um2, core 77068 um2 (46.0 % used)
set core_rows 918
set core_sites 5758
set core_margin 2.16
