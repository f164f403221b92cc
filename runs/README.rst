Runs
====

``table.csv`` has one row per layout run: the stage it reached, the cell count and area after that stage, the
utilization of the core, setup slack and total negative slack at SS, hold slack where the stage reports it, global-route
overflow and router violations where the run got that far. Slack before the clock tree is on ideal clocks, with scan
flops, clock gates, 5% derates and 27 ps of setup uncertainty. Each run that decided something has a record beside the
table. ``signoff.csv`` holds the figures of the last recorded sign-off run.
