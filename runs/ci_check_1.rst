ci-check-1: the test command in a fresh clone
=============================================

Before landing, ``.ci/run`` ran in a fresh clone of commit ``418b6f1`` with an
empty build folder and an empty HOME, beside the locked copy of the
testbench, at the default of 8 threads. It passed (exit 0) in 30 minutes:
the base's flow and checks, the base netlist check and its bad input, the
grade's estimator benches and their bad input, the grade's RTL guard and its
bad input, sign-off's function checks on the grade (lock, design, bench 16 of
16, coverage; mutants open as listed, verdict PARTIAL) and the grade's
four-state check. The grade's global routing failed (GRT-0232), and its
flow and sign-off steps printed as listed under ``g125_open``::

   listed: the 125 MHz grade failed, open in signoff/pending (g125_open)

The grade's scan shift step passed there, which it should not have with no
grade layout: it had read the base's routed netlist (design review finding
G3). The check was mended after this run, so on a fresh clone it now fails
and is listed.
