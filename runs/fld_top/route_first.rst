Top, first routed database
==========================

Built with ``make LEVEL=fld_top gds`` from commit fa1a048 (8 threads), on the partition views,
netlist and GDS of the clean ``make signoff`` run of 0d58349 (``runs/signoff_clean``). This commit
takes no antenna round after detailed routing at the top; later commits restore the rounds.

- Tree, fast hold and global routing: as in ``runs/signoff_clean/README.rst`` (no overflow; global
  route slack dclk4 -0.569 ns on the ``hysteresis`` to ``serving_value`` paths).
- Detailed routing: 0 router markers after 16 rounds; no marker round was needed.
- Antennas: ``check_antennas`` reports 84 nets (92 pins) over the ratio, unrepaired
  (``5_route_antennas.rpt``).
- GDS: ``6_final.gds`` written with 278 cells, the partition streamed from ``7_eco.gds``.

Extracted timing (flow's nominal extraction, slow corner, ``6_final_slack.rpt``)::

  clock        WNS (ns)   TNS (ns)    failing
  dclk            0.416      0.000          0
  dclk2          -0.384     -2.475         19
  dclk4          -0.115     -0.207          2
  hclk            3.123      0.000          0
  hold, slow corner: dclk +0.263, dclk2 +0.503, dclk4 +0.217, hclk +0.354

Worst setup endpoints (``6_final_timing.rpt``): ``u_output/dec_data[29]_reg`` -0.384 ns,
``dec_data[22]`` -0.347, ``dec_data[43]`` -0.217 (dclk2, the output mux from the partitions'
``slot_data`` ports), then ``u_predictor/serving_value[10]_reg`` -0.115 and ``[9]`` -0.092 (dclk4,
from the dclk register ``hysteresis``). Neither has been repaired: the top has no ECO stage yet.

``layout.png`` here was this database (``make pictures``); it now shows later databases, and the
routed top of the clean run of ``785a2ac`` is ``layout_route_785a2ac.png``: the four partitions in a row, the
west region with the AHB-Lite, register and sequencer logic, and the south channel that carries
the output bus to the ``dec_`` pins.
