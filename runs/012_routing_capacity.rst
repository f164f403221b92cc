Routing capacity at the x pair
==============================

Up to run R14 global routing held back 30% of every layer from M2 to M7 for one hot spot, and every route in the
block was planned on 70% of the tracks. We looked for the cause of that spot and fixed it in placement, which lets
the adjustment come down to 20%.

Cause
-----

With 30% held back, R14's global route peaked at 91% of what detailed routing can fill, at the east edge of ``x1``
near its north end. Its congestion report names three edges there::

    violation type: Horizontal congestion
        srcs: net:_032947_ net:_032951_ net:_032952_ net:_032953_ net:_033080_ net:_033081_ net:_033721_
        comment: capacity:6 usage:7 congestion:1
        bbox = (221.1600, 233.7000) - (221.7300, 234.2700) on Layer -

With less held back the peak moved to the west edge of ``x1`` at the same height (206 to 209 um, 244 to 247 um) and
rose above what detailed routing can fill: 104% at 20% and 15%, 115% at 10% and 110% with no adjustment (trials C2
to C5).

The read capture registers of ``x0`` and ``x1`` (``u_bank_x0.rd_data`` and ``u_bank_x1.rd_data``, 256 flops) were
not at their channel mouth. The placer put all of them east of ``x1`` (x 224.7 to 234 um, y 211 to 249 um), level
with the read-data pins, which sit on the macros' channel edges from 213 to 250 um. Every read-data net of the pair
thus crossed ``x1``, and over a macro M6 is the only horizontal layer (M1 to M4 are blocked). We counted the global
routes of R14's placement with no adjustment, gcell by gcell. A cut across the middle of ``x1`` met 413 wires on M6,
7 or 8 in every row of 0.57 um in the northern 37 um, against 0 to 3 further south. A row holds 8.9 M6 tracks less
the M6 straps. At the west edge each net climbs from its M4 pin to M6, and ``x0``'s nets arrive on M4 on the same
tracks as ``x1``'s pins, so the vias stack there too.

The other pairs have a macro east of them, and their capture registers settle at their mouths unaided. The ``x``
pair is the last of the band, with open logic area east of ``x1``, and its registers took the shorter way round.

Fix
---

``flow/place.tcl`` fences the bank controllers of ``x0`` and ``x1`` (810 cells, the 256 capture registers among them)
into a box at their channel mouth before global placement. The box is as wide as the channel plus 6 um on each side, and
reaches 20 um down from the halo. Read data now runs down the channel to the mouth, and nothing crosses ``x1``. A first
fence that held the capture registers alone (C7 to C15) pushed the write-data registers of the pair out of the mouth and
east of ``x1``, which put the write data over the macro and cost 1.3% of wire length. Fencing the whole controllers
(C35) left the wire length 0.3% above the rebuilt R14.

With the spot gone, the tightest places are the mouths of the ``r`` and ``p`` channels, where each pair's 512 read
and write nets run along the macro edges on M3, M5 and M7 while the middle of the channel stays nearly empty. On two
placement seeds they read 95% and 98% with no adjustment, 95% and 98% at 10%, and 93% and 94% at 20% (C35 to C41).
``flow/route.tcl`` holds back 20% of every layer.

Results
-------

Overflow is counted in edges over the adjusted capacity, with the tracks in parentheses. In every trial each such
edge still had free tracks, as in R14. The peak is the tightest area of the global route before repair, in percent of
what detailed routing can fill. Setup and hold are at SS and FF after repair on global routes. C0 is R14 as recorded.
Every other trial was rebuilt from one clock tree database, since the clock tree stage ran again on this checkout
(140,956 cells against R14's 140,903). Trials at seed 7 ran global placement with that random seed.

.. csv-table:: Global route trials
   :header: "Trial", "Change", "Overflow before, after repair", "Peak", "Peak at (um)", "Wire length (um)", "WNS (ps)", "TNS (ps)", "Hold (ps)"

   C0, "R14, 30% on M2 to M7", "3 (3), 3 (3)", 91%, "220, 233", "1,200,301", +13.5, 0, +15.0
   C1, "R14 rebuilt, 30%", "1 (1), 1 (1)", 90%, "206, 238", "1,188,913", +12.2, 0, +15.0
   C2, "20% on M2 to M7", "0, 0", 104%, "206, 244", "1,187,876", +10.3, 0, +15.0
   C3, 15%, "0, 0", 104%, "206, 244", "1,187,924", +10.5, 0, +15.0
   C4, 10%, "0, 0", 115%, "206, 245", "1,187,860", +10.2, 0, +15.0
   C5, none, "0, 0", 110%, "206, 244", "1,187,688", +10.4, 0, +15.0
   C6, "10%, and 30% on M5 to M7 over the north end of x1", "53 (129), 55 (129)", 93%, "49, 171", "1,189,189", +21.1, 0, +15.0
   C7, "capture registers fenced at the mouth, 30%", "2 (2), 2 (2)", 86%, "48, 169", "1,204,721", +10.9, 0, +15.0
   C8, "C7, 20%", "1 (1), 1 (1)", 94%, "145, 169", "1,204,043", +17.6, 0, +15.0
   C9, "C7, 15%", "1 (1), 1 (1)", 97%, "145, 165", "1,203,822", +15.8, 0, +15.0
   C10, "C7, 10%", "1 (1), 1 (1)", 99%, "144, 169", "1,203,760", +13.5, 0, +15.0
   C11, "C7, none", "0, 0", 103%, "144, 169", "1,203,623", +16.2, 0, +15.0
   C12, "C7, 5% on M2, M4, M6 and 20% on M3, M5, M7", "1 (1), 1 (1)", 94%, "145, 169", "1,203,850", +11.4, 0, +15.0
   C13, "C7, none on M2, M4, M6 and 20% on M3, M5, M7", "0, 0", 93%, "145, 168", "1,203,873", +9.8, 0, +15.0
   C14, "C7, 10% on M2, M4, M6 and 20% on M3, M5, M7", "1 (1), 1 (1)", 95%, "145, 165", "1,203,741", +10.5, 0, +15.0
   C15, "C7, 5% on M2, M4, M6 and 15% on M3, M5, M7", "1 (1), 1 (1)", 99%, "144, 166", "1,203,743", +10.6, 0, +15.0
   C16, "C7, 10%, and 20% on M3, M5, M7 at every channel mouth", "155 (301), 155 (301)", 84%, "106, 89", "1,205,529", +16.0, 0, +15.0
   C17, "C7, 10%, and 30% on M3, M5, M7 at every channel mouth", "112 (159), 112 (159)", 84%, "88, 89", "1,205,268", +10.0, 0, +15.0
   C18, "C7, 5%, and 20% on M3, M5, M7 over every channel", "141 (287), 141 (287)", 85%, "103, 89", "1,206,207", +16.2, 0, +15.0
   C19, "C18 with the regions on gcell lines", "154 (390), 152 (387)", 93%, "48, 166", "1,206,052", +13.7, 0, +15.0
   C20, "C7 with channels of 16 um, 10%", "0, 0", 93%, "50, 169", "1,218,543", +19.9, 0, +15.0
   C21, "C20, 5%", "0, 0", 92%, "51, 169", "1,218,614", +18.0, 0, +15.0
   C22, "C20, none", "0, 0", 95%, "50, 169", "1,218,383", +10.9, 0, +15.0
   C23, "no fence, partial blockage of 20% east of x1 (y 205 to 250 um), 30%", "0, 0", 88%, "63, 166", "1,194,037", +10.4, 0, +15.0
   C24, "C23, 15%", "2 (2), 2 (2)", 92%, "49, 169", "1,193,160", +11.1, 0, +15.0
   C25, "C23, 10%", "2 (2), 2 (2)", 93%, "49, 169", "1,193,003", +9.8, 0, +15.0
   C26, "C23, none", "0, 0", 92%, "48, 169", "1,192,917", +10.7, 0, +15.0
   C27, "C23, none on M2, M4, M6 and 20% on M3, M5, M7", "0, 0", 93%, "49, 169", "1,192,998", +11.6, 0, +15.0
   C28, "R14's flow, seed 7, none", "0, 0", 100%, "218, 243", "1,200,448", +12.4, 0, +15.0
   C29, "C23, seed 7, none", "0, 0", 93%, "206, 244", "1,193,266", +17.4, 0, +15.0
   C30, "C7, seed 7, none", "0, 0", 99%, "48, 169", "1,216,030", +9.9, 0, +15.0
   C31, "C7, seed 7, 30%", "6 (7), 6 (6)", 88%, "49, 169", "1,216,949", +20.9, 0, +15.0
   C32, "C7, seed 7, none on M2, M4, M6 and 20% on M3, M5, M7", "0, 0", 96%, "98, 88", "1,216,192", +10.4, 0, +15.0
   C33, "C7, seed 7, 10% on M2, M4, M6 and 20% on M3, M5, M7", "0, 0", 94%, "98, 89", "1,216,243", +10.1, 0, +15.0
   C34, "C7, seed 7, 20%", "1 (1), 1 (1)", 97%, "48, 169", "1,216,253", +9.8, 0, +15.0
   C35, "controllers fenced at the mouth, 20% (committed)", "1 (1), 1 (1)", 93%, "63, 169", "1,192,811", +19.0, 0, +15.0
   C36, "C35, 15%", "1 (1), 1 (1)", 94%, "210, 157", "1,192,764", +10.7, 0, +15.0
   C37, "C35, 10%", "0, 0", 95%, "63, 169", "1,192,750", +9.2, 0, +15.0
   C38, "C35, none", "0, 0", 95%, "63, 174", "1,192,538", +17.9, 0, +15.0
   C39, "C35, seed 7, none", "0, 0", 98%, "50, 168", "1,196,846", +14.5, 0, +15.0
   C40, "C35, seed 7, 10%", "0, 0", 98%, "50, 168", "1,196,999", +8.1, 0, +15.0
   C41, "C35, seed 7, 20%", "0, 0", 94%, "49, 168", "1,197,284", +14.3, 0, +15.0

Region adjustments (C6, C16 to C19) moved the peak elsewhere but left 53 to 155 edges over their reduced capacity,
because every net of a bus has to pass the adjusted region. The partial blockage (C23 to C27) spread the capture
registers over a taller strip east of ``x1`` and read well on the first seed, but on seed 7 the spot at the west edge
of ``x1`` came back as the peak (C29), since the read data still crosses the macro. Channels of 16 um (C20 to C22)
eased the mouths but added 1.1% of wire length and change the floorplan, so they were not taken further.

Three trials were routed in detail, and C8 and C35 went on through the hold ECO and the final stage, with sign-off
``slack`` and ``electrical`` alone. The R14 column is taken from the run table.

.. list-table:: Routed trials
   :header-rows: 1

   * - Figure
     - R14
     - C14
     - C8
     - C35 (committed)
   * - router violations
     - 0
     - 1 (Rect Only on M4)
     - 0
     - 0
   * - detailed routing time
     - 14.3 s
     - 15.0 s
     - 13.7 s
     - 13.1 s
   * - setup slack, SS, flow extraction after the ECO
     - not kept
     - not run
     - +14.5 ps
     - +20.6 ps
   * - hold slack, FF, flow extraction after the ECO
     - not kept
     - not run
     - +14.1 ps
     - +14.8 ps
   * - setup slack, SS (sign-off ``slack``)
     - +11.1 ps
     - not run
     - +20.1 ps
     - +27.5 ps
   * - hold slack, FF (sign-off ``slack``)
     - +7.1 ps
     - not run
     - +7.6 ps
     - +7.1 ps
   * - electrical checks (sign-off)
     - 13 of 13
     - not run
     - 13 of 13
     - 13 of 13
   * - cells after the ECO
     - 142,349
     - not run
     - 143,221
     - 144,604

C14's one marker was on a clock net with a non-default rule, at a cell pin in the logic::

    violation type: Rect Only
        srcs: net:clknet_4_11__f__034052_
        bbox = (164.7610, 122.7600) - (164.8000, 122.8320) on Layer M4

Unchecked
---------

- The whole sign-off has not run on the new layout. DRC, LVS, IR drop, the clock checks and the project's own checks
  are open.
- The peaks rest on two placement seeds. With no adjustment the ``r`` and ``p`` mouths read 95% and 98%, and that
  setting was not routed in detail.
- Buffers that repair adds to the fenced controllers' nets must stand outside the fence.
