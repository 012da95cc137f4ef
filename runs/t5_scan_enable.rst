T5, T10: scan enable timed in shift mode
========================================

Functional mode holds ``scan_en`` at 0 and shift mode held it at 1, both by
case analysis, so no mode timed its tree to the scan flops' and clock gates'
SE pins. S3's slew miss on that tree came from the same blind spot. Shift
mode now leaves ``scan_en`` free and constrains it as a core-clock input
with the 4.0 ns shift budget, so every SE pin is timed at 100 MHz at every
corner. Sign-off then searches shift mode's paths as well, and the reset
crossing entry names both modes.

On T5's layout the shift-mode session of the skew check read:

.. code-block:: text

   scan_en ss setup worst slack 4221.6 ps to g_bank[0].u_bank.u_r_gate.u_icg/SE
   scan_en ff hold worst slack -0.9 ps to u_request.g_bank[0].g_word[2].eligible_word_q[0]$_DFFE_PP_/SE

The failing branch was one buffer deep to a bitmap flop whose clock arrived
26 ps after the mean. Hold is the same in both modes, so the route stage
repairs hold once with ``scan_en`` free and its setup, a shift-mode path,
left out. On T10:

.. code-block:: text

   scan_en ss setup worst slack 4236.2 ps to g_bank[0].u_bank.u_r_gate.u_icg/SE
   scan_en ss hold worst slack 66.9 ps to u_request.g_bank[1].word_q[2]$_DFFE_PP_/SE
   scan_en ff setup worst slack 5003.4 ps to g_bank[0].u_bank.u_r_gate.u_icg/SE
   scan_en ff hold worst slack 26.4 ps to u_request.g_bank[1].g_word[4].eligible_word_q[13]$_DFFE_PP_/SE

Sign-off's slack check passed in both modes on T10 (shift setup +616 ps at
SS, hold +9.0 ps at FF). The paths are written to ``scan_enable_shift.rpt``
by ``make own-checks``.
