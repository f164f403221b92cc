# Standard cells with scan 30422 um2, macros 12640 um2, core 93620 um2 (46.0 % used)
set core_rows 1012
set core_sites 6345
set core_margin 2.16
