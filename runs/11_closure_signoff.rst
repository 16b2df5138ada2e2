====================================
Run 11: closure and release sign-off
====================================

Run 11 is the whole sign-off of the closure layout, commit 826ab48, built by
``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout. It
has the transmit fix of run 9, the outline of run 10, the 144 clock gates, the
first-free batch numbers, the synthesis naming without ``[[retimed]]`` and the
scripted ECO stage ``16_eco``. The flow at eight threads gave the same layout
as the working build, byte for byte.

The sign-off ended in SIGNOFF FAIL with 25 checks passed. Slack passed at SS,
TT and FF in both modes, and every own check passed.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 61 s
           fail bench/inside: 8 places where the bench reaches inside the design: tb/gse_macro_guard.sv:25 bind fakeram_256x128, ...
   ERROR rtl          0 of 1 items passed, 262 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: ... rtl/gse_pkg.sv:34: ERROR: syntax error, unexpected TOK_ID
   PASS  slack        42 of 42 items passed, 536 s
   FAIL  sdc          23 of 24 items passed, 1432 s
           fail uncertainty/func: tx_fclk setup: 0 ns (above 0 and at least 0)
   SIGNOFF FAIL pianola_gse (not signed off): 25 passed; failed: design, rtl, sdc

The full excerpt is in ``reports/run11_signoff.txt``, and ``signoff.csv`` holds
the figures that the run recorded.

.. list-table:: Flow reports after fill, worst slack in ps
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - core_clk
     - 102.5
     - 23.9
     - 296.5
     - 6.4
   * - rx_fclk0 to 3
     - 53.4
     - 38.1
     - 119.7
     - 5.5
   * - tx_fclk (transmit window)
     - 10.1
     - 3.8
     - 24.1
     - 12.6
   * - shift
     - 4206.4
     - 18.4
     - 4329.7
     - 5.1

Causes
======

The three failures had different causes, and each is mended in run 12.

* ``design``: the testbench watched every macro enable in scan mode through a
  guard bound into the four macro models. The sign-off bench must drive and
  observe only the block's ports, so a bind into a model counts as reaching
  inside the design.
* ``rtl``: the check reads the sources twice. Its SystemVerilog reader kept
  the egress queue as a memory, because its four entries load on four gated
  clocks and a memory with several write clocks has no mapping. Its Verilog
  reader stops at the first ``return`` in a function.
* ``sdc``: the check wants every clock's setup uncertainty above zero, and the
  functional SDC gave ``tx_fclk`` exactly 0.

The run-11 notes that follow the slack group list the paths on the macros as
estimates, since the macro views are typical only.
