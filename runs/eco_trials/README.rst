Engine ECO trials
=================

These scripts are the edits of the engine ECO trials eco-1 to eco-6 in ``signoff_round3.rst``. The flow does
not read them: ``flow/eco.tcl`` is the ECO stage of the recorded layouts.

- ``eco.tcl.diff`` turns ``flow/eco.tcl`` into the trial ECO stage, which sources named edits from ``eco/LEVEL/before_repair``,
  ``eco/LEVEL/after_repair`` and ``eco/LEVEL/after_route`` (with a second route after the last). The trials
  also gave the ECO stage these files as inputs in the Makefile:
  ``$(foreach level,$(LEVELS),$(eval $($(level))_eco_FILES := $(sort $(wildcard eco/$($(level))/*/*.tcl))))``.
- ``before_repair/01_macro_detours.tcl`` splits detoured nets ahead of the repairs (eco-1 to eco-3; this copy
  has the 200 um bound of eco-3).
- ``after_repair/01_scan_input_hold.tcl`` takes hold buffers off the scan inputs that missed setup (eco-4 to
  eco-6; this copy has the eight names of eco-6, and eco-4 and eco-5 took the first six).
- ``after_route/01_split_detours.tcl`` splits routed detours after the ECO route (eco-5 and eco-6).
