Closure at the cause
====================

The layout signed off on commit b9e33da carried 6,445 hold buffers (13.7% of
its 46,909 placed cells) and left one gcell edge a track over its derated
capacity. This record measures the hold buffers by class, takes the large
classes at their cause, removes the routing overflow and ends with a whole
sign-off run on commit 7c993c5, which gave SIGNOFF PASS (28 checks passed,
``--record``). The tables of hold buffers come from ``make hold-report``
on each final database, the paths from ``make worst-paths``.

Hold buffers before
-------------------

On the layout of b9e33da, by the endpoint that each buffer serves and the
scene whose check needed it (a buffer is needed where the slack without it
is negative; margin means only the 10 ps repair margin needed it, none
that no check did; the 8 cells needed at SS and the 17 that served two
classes are left out of the columns):

==========================  =====  =======  ========  ========  ======  ====
endpoint class              cells  func FF  shift SS  shift FF  margin  none
==========================  =====  =======  ========  ========  ======  ====
scan SI                      2570      425         0        14    1377   746
functional D                 1150       50       210        89     138   663
stream port register D        133       89         0         0      15    29
macro wd_in (both kinds)     2182     2079         0         0     101     2
macro addr_in, we_in          344      248         0         0      53    43
other classes                  66        0        15        28      23     0
total                        6445     2891       225       131    1707  1483
==========================  =====  =======  ========  ========  ======  ====

Of the 6,739 scan links between two flops, 3,378 joined flops on one clock
leaf and carried 6 buffers; the 3,361 between leaves carried 2,583. This
confirms the diagnosis of the first route record: the chains were stitched
by place before the tree existed. The macro inputs needed 2,526 buffers at
FF, and 1,141 buffers came from the routed repair, 864 of which no check
needed.

Causes and changes
------------------

* Scan links. The chains are stitched again after the tree, leaf after leaf
  in columns from west to east, with the lockup latch, the 5% balance and the
  synchronizer rule kept. ``make scan-sim`` traces and shifts the new order.
* Macro inputs. The macros are clocked early (useful skew), with a target of
  25 ps before the registers' mean at SS: each macro's gate climbs the tree
  and takes the nearer of the last late level and a pad buffer on the early
  level. The final layout clocks them 1 to 41 ps ahead at SS and 2 to 27 ps
  at FF. The specification states the offset and its reason.
* Routed repair. With a hold margin of zero or more it pads every endpoint
  that meets hold narrowly; its margin is now just under zero, so it only
  repairs misses. The earlier stages keep their 10 ps.
* Stream port registers. They had been placed 60 to 120 um from their pins.
  They are now held in 6 um strips along their edges behind LVT port
  buffers, which also brought the timing models back within their limits.
  These registers now need more hold buffers (263, from 133), since the
  port paths got short.

Routing margin
--------------

The congestion reports of every run put the overflow at the foot of the
kernel pair, for example::

   comment: capacity:8 usage:9 congestion:1
   bbox = (103.1700, 5.1300) - (103.7400, 5.7000) on Layer -

The nets through those gcells joined cells on both sides of the pair (the
kernel data of the control registers, the bank addresses of the buffer
writer, repair buffers between the halves). The macros block M1 to M4, so
across the 34.5 um pair these nets had M6 alone, shared with the straps, and
they crossed low because their cells sat low. The pin column, the channel
depth, the halo and the pin-face density were not the cause. The pair now
stands 2.16 um above the south core edge with no rows beneath, which gives
the crossing nets M2 and M4. Global routing has had no edge over the derated
capacity since, after the first route and after the repair, and the stage
and the routed-layout gate now fail on any.

Tried and dropped: an M6 region adjustment of 0 over the macros moved the
overflow elsewhere (152 edges); a full global route after the repair left 1
to 3 edges; a repair margin of 12 ps before global routing overflowed one
edge; holding scan enable at the scan flops' SE pins in the flow's shift mode
changed nothing, since the cells' Liberty keeps an unconditioned hold check
on D.

Hold buffers after
------------------

On the layout of 7c993c5:

==========================  =====  =======  ========  ========  ======  ====
endpoint class              cells  func FF  shift SS  shift FF  margin  none
==========================  =====  =======  ========  ========  ======  ====
scan SI                       296       84         0         9     140    62
functional D                 1261       41       163       141     336   580
stream port register D        263      175         0         0      63    25
macro wd_in (both kinds)     1099      802         0         0     256    41
macro addr_in, we_in          168       92         0         0      43    33
other classes                  53        0         0        43      10     0
total                        3140     1194       163       193     848   741
==========================  =====  =======  ========  ========  ======  ====

The total is 49% of the 6,445 before. Of the 6,739 links, 6,358 now share a
leaf and carry none, and 381 between leaves carry 286. What remains, class
by class:

* Functional D (1,261). 320 lie on paths from ``pclk`` to ``clk`` registers
  in shift mode, where both clocks switch together at the tester and the
  ``clk`` tree arrives about 130 ps later at SS. The scan flops' Liberty keeps
  a hold check on D whatever SE selects, so the sign-off's shift mode checks
  these paths too. An exception for the D pins in shift mode would remove
  them, and it was not added. No extracted check needs 916 of the class (336
  serve only the margin, 580 nothing). Most come from the repair on
  global-route wires, whose estimate is pessimistic for hold: 604 of its 818
  buffers serve no check or only the margin. Without that repair the flow
  kept only +2.5 ps of hold, so it stays.
* Macro inputs (1,267). The 50 ps hold of every macro input, derated by
  10%, against a register and a wire. Some macros still come only 1 to 2 ps
  early (see above), and their inputs keep the buffers.
* Stream port registers (263). The ports have a minimum delay of 0 from the
  mean clock arrival, and the registers must hold for the 10 ps uncertainty
  plus their own hold time over a short port path.

Figures
-------

Sign-off figures of b9e33da (fourth whole sign-off) and of 7c993c5:

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
placed cells                        46,909      43,462
hold buffers                        6,445       3,140
standard-cell area (um2)            6,722.9     6,454.3
final utilization                   68.2%       67.0%
power on the workload (mW)          41.7        41.9
``func`` setup WNS at SS (ps)       +10.5       +12.6
``func`` hold WNS at FF (ps)        +11.5       +9.2
``shift`` setup WNS at SS (ps)      +604        +534
``shift`` hold WNS at FF (ps)       +11.5       +9.2
clock skew, sign-off (ps)           43.2        42.0
port registers from the mean (ps)   14          9.3
IR drop, sign-off                   1.24%       0.76%
gcell edges over capacity           1           0
==================================  ==========  ==========

Hold fell by 2.3 ps because the routed repair no longer pads narrow
endpoints; the worst is now a scan link in lane 0
(``word_coefficient[15]`` to ``address_coefficient[1]``, +9.2 ps), which the
10 ps margin of the repair after the tree left as it was. Shift setup fell
because scan links now run to and from the port register strips; it keeps
9.5 ns of its 10 ns. The clock check of the specification (make
check-clock, no derates) gives 57.1 ps of skew at SS, macros included,
against the limit of 60 ps, and 259.2 ps of insertion against 380 ps.

Worst paths
-----------

``make worst-paths`` on the final layout, mode ``func``, with the flow's
own extraction (the sign-off's own extraction gives +12.6 ps for the worst
setup path):

=====  ========================================  ===============  ==================
slack  setup path at SS                          units            dominant stage
=====  ========================================  ===============  ==================
+6.5   ``word[12]`` to ``cq_xi_high[18]``        lane 1           lane multiply, 96%
+8.5   ``u_bridge_reset_sync.stage_2`` to        control          control registers
       ``access_data[24]``                       registers
+8.9   ``cq_xq_low[14]`` to ``product_i[28]``    lane 5           lane multiply
+9.7   ``word[26]`` to ``ci_xq_high[15]``        lane 1           lane multiply
+10.1  ``stage_2`` to ``access_data[25]``        control regs     control registers
+10.8  ``word[2]`` to ``cq_xi_low[13]``          lane 6           lane multiply
+11.2  ``m_clean_tready`` to ``m_clean_tdata``   output buffer    port
+11.9  ``m_clean_tready`` to ``m_clean_tdata``   output buffer    port
+12.2  ``m_clean_tready`` to ``m_clean_tdata``   output buffer    port
+12.4  ``word[4]`` to ``ci_xi_low[17]``          lane 4           lane multiply
=====  ========================================  ===============  ==================

=====  ========================================  ===============  ==================
slack  hold endpoint at FF                       units            dominant stage
=====  ========================================  ===============  ==================
+10.3  lane 0 ``address_coefficient[1]/SI``      lane 0           scan link
+10.6  APB ``request_data[19]/D`` from pwdata    APB bridge       port
+11.1  lane 4 ``word[0]/SI``                     lane 4           scan link
+11.1  ``stage_payload[26]/SI``                  align, subtract  scan link
+11.1  APB ``request_data[17]/D``                APB bridge       port
+11.1  ``bin_taken/SI``                          PRACH input      scan link
+11.2  ``re_data[7]/SI`` from lane 2             re-modulator     scan link
+11.2  APB ``request_data[27]/D``                APB bridge       port
+11.3  APB ``request_data[16]/D``                APB bridge       port
+11.4  lane 1 ``word[1]/SI``                     lane 1           scan link
=====  ========================================  ===============  ==================

The worst setup path is the first multiply stage of lane 1, and its capture
clock comes 27 ps before its launch: the lane's partial-product gate sits
higher in the tree than its word gate. The next thing to try is to balance
the word, partial and product gates within each lane, which could give up to
that much with no change of logic.

Not done
--------

The buffers that the repair on global-route wires added without need, and
the 320 of the ``pclk`` to ``clk`` shift checks, stay. The TT corner was
not part of the hold table.
