Run top-timing-3: the flow's and sign-off's readings of the top's worst register path
=====================================================================================

On the final base top of release 1.1 (run ``top-route-12``) the flow's final
report and flat timing read the worst register path at +46.6 ps and sign-off
at +63.9 ps (``top-signoff-6``), both at SS in the functional mode and at the
same end, ``u_input_east/g_vc[1].u_buffer/head_info[0]``. That is 17.3 ps,
over the aim of about 10 ps. This run puts the readings side by side stage by
stage and names the cause. It changed no layout and no setting.

What was run
------------

``make timing-correlation`` in the checkout of run ``release-3`` (the layouts
of commit ``7d694c9``; the target itself was added after it and copied in).
It takes the end of sign-off's worst ``spike_clk`` register path from
sign-off's own report (``timing/func/SS/setup.rpt`` of the sign-off run of the
top), times that end with the flow's timer on the final database twice, once
on the flow's extraction (the final SPEF of the top) and once on sign-off's
(``parasitics/SS.spef`` of the same sign-off run), reading the parasitics
before and after the constraints as the flow's reports and sign-off do, and
compares the two extractions net by net (``flow/correlate_path.tcl``,
``flow/correlate.py``). The script fails if a report lacks the path, the end
or one of the check's lines; it was seen to fail on a report with the clock
reconvergence line taken out and on one that timed another end.

Side by side
------------

Times in ps at SS in the functional mode. All three readings take the 5% late
and early derates, 35 ps of setup uncertainty and the 1,176 ps period.

.. list-table::
   :header-rows: 1

   * - item
     - sign-off (``top-signoff-6``)
     - flow's timer, flow's extraction (the flow's final report)
     - flow's timer, sign-off's extraction
   * - launch clock at the register (late)
     - 550.0
     - 549.7
     - 550.1
   * - data path, register to data pin (35 stages)
     - 971.4
     - 982.8
     - 971.8
   * - capture clock at the register (early)
     - 450.7
     - 444.5
     - 450.6
   * - clock uncertainty
     - -35.0
     - -35.0
     - -35.0
   * - clock reconvergence pessimism
     - +18.2
     - +18.1
     - +18.2
   * - library setup time
     - -24.6
     - -24.4
     - -24.6
   * - slack
     - +63.9
     - +46.6
     - +63.4

The 17.3 ps go as follows:

.. list-table::
   :header-rows: 1

   * - cause
     - ps
   * - data path: the flow's extraction puts more load on the path's nets
       (each of the 35 stages 0.3 to 0.9 ps slower; the largest loads 4 to
       10% over sign-off's)
     - 11.0
   * - capture clock: the flow's extraction puts less load on the capturing
       branch (``clkbuf_2_1__f_spike_clk`` drives 15.3 fF against 17.3 fF),
       so the capturing register's clock comes 6.1 ps earlier
     - 6.1
   * - launch clock
     - -0.4
   * - the timers on the same extraction (sign-off's edited sequential
       libraries and its own session against the flow's timer)
     - 0.5

On the same parasitics the flow's timer reads this path within 0.5 ps of
sign-off. The whole difference is the extraction.

The two extractions
-------------------

Over the 36,300 nets that both extractions hold:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's extraction
     - sign-off's extraction
   * - total capacitance
     - 79,817 fF (1.074 times)
     - 74,319 fF
   * - share of it in couplings
     - 0.40
     - 0.63
   * - total resistance
     - 15,289 kohm (0.985 times)
     - 15,529 kohm
   * - capacitance of the 685 clock nets
     - 1.122 times
     -
   * - net by net, nets over 0.5 fF
     - median 1.097 times, 5% of nets under 0.986, 5% over 1.292
     -

Resistance agrees within 1.5%. The flow's extractor puts 7.4% more
capacitance on the design and splits less of it into couplings; on most nets
it reads more load, and on some clock nets of the trunk less. Both timers
count couplings as grounded, so the split itself does not move a delay; the
totals do.

Attempts
--------

Each of these was run on the final database of the top, and none brought the
flow's reading within 10 ps of sign-off's:

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - result
   * - sign-off's cut resistances set before the flow's extraction;
       ``-cc_model``, ``-context_depth`` and ``-coupling_threshold`` of the
       extraction
     - ``top-timing-1``
     - no change in total capacitance
   * - the flow's extractor at its older engine versions
     - ``top-timing-1``; here again at each of its three older versions, which
       read alike
     - 6.2% more capacitance than sign-off (7.4% at the current version);
       this path +47.8 ps against +46.6 ps
   * - the flow's extractor run again on the final database (as the flow does)
     - this run
     - the flow's SPEF again (same totals), +46.6 ps

Sign-off extracts the DEF that the flow writes from the same database, with
the same rules file and cut resistances, so the two extractions see the same
metal.

Result
------

The flow's final report and flat timing read the top's worst register path
17.3 ps under sign-off, for a stated cause: the flow's extractor, which
reads 7.4% more capacitance on the top's nets than sign-off's extraction and
less on the capturing branch of this path. The timers agree within 0.5 ps on
the same parasitics. No setting of the flow's extractor closes it, and
sign-off's extraction is not the flow's tool, so the flow keeps its own. For
setup the flow's reading is the tighter one on this path, so its repair
leaves sign-off more margin, not less. Hold on the same layout reads +13.8 ps
in the flow, +11.9 ps in flat timing and +13.4 ps in sign-off (run
``release-3``), within 2 ps. The mesh outputs' reading of the output budget's
reference, which differs between the timers, is the subject of run
``top-timing-1`` and is unchanged.

The earlier layout of ``top-route-11`` showed 7.4 ps on its worst register
path; this layout's worst register path is longer (35 stages) with more
short nets, each of which the flow's extraction reads heavier, and its
capturing branch runs through the trunk nets that it reads lighter.

Excerpt of the target's output::

  end: u_input_east/g_vc[1].u_buffer/head_info[0]$_DFFE_PP_/D
  item                     sign-off   flow timer, flow extraction   flow timer, sign-off extraction
  launch clock                550.0                         549.7                             550.1
  data path                   971.4                         982.8                             971.8
  capture clock               450.7                         444.5                             450.6
  slack                        63.9                          46.6                              63.4
    data     total +11.1
    capture  total -6.1
  extractions: 36300 nets in both, 1 in one only
    total capacitance     79817.2    74318.6 fF  ratio 1.074
    coupling share          0.397      0.630
    total resistance      15288.5    15529.1 kohm ratio 0.985
    clock nets (685) capacitance ratio 1.122
    net capacitance ratio over nets above 0.5 fF: median 1.097, 5% 0.986, 95% 1.292
