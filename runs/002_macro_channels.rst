Macro channels
==============

Run R1 spread the core width left over by the macro band over the five channels, which became 38 um wide. The placement
picture showed them empty apart from the bank controllers, while the logic region below was full, and placed WNS at SS
was -34.2 ps (TNS -3,120 ps).

Run R2 kept the channels at their 14 um minimum and gave the spare width to logic east of the ``x1`` macro. WNS moved to
-27.5 ps and TNS to -259 ps, and the soft blockages kept the channels free. Global routing of the next placement (R3)
reported an overflow of one track, with 16% of the routing resources used: the channels are not congested at 14 um.
