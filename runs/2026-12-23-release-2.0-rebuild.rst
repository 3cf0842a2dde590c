Release 2.0 rebuilt from its commit
===================================

Release 2.0 is commit 2b5b4b6 (``2b5b4b62bc9622b5e64c23c28367faffc1076b57``), whose release run
is in ``2026-12-23-release-2.0.rst``. Its layout was built twice from clean checkouts of that
commit, each with an empty ``build`` folder, one after the other:

::

   make final FLOW_CPUS=8-14 FLOW_THREADS=8

The layout ran on cores 8 to 14 with 8 threads on this machine (15 cores, 48 GB), while cores 0
to 7 were in use by other work. Both builds gave the same final DEF and the same synthesized
netlist, byte for byte:

::

   599275e75626dd0fbc3bc6b2ca13ebfa479aaafdf378d08d8039dae6fe359210  build/flow/final.def
   a563468f8b1a93829f08e2358ecdefd035e79c8a73feac1652c6dd6fb3439610  build/synth/bunting_hce.v

The final DEF and netlist of main's own build, made earlier the same day, have the same sums,
since the layout's inputs on main are those of 2b5b4b6. The DEF's SHA-256 above is the reference
of release 2.0.

Release 2.0 as a make target
----------------------------

``make release-2.0`` extracts commit 2b5b4b6 whole into ``build/release-2.0/src``, as ``make eco``
does for release 1.3, and runs that tree's own make there up to ``build/flow/final.def``, the
narrowest target that makes the final DEF. The GDS merge, clock report and spare check of
``make final`` are left out. It then prints the DEF's SHA-256 and compares it with the reference,
and it fails on a difference or on a missing DEF. The tree is extracted again only for a new
commit, so a second ``make release-2.0`` only compares (3 s). ``CLK_PERIOD_PS`` is removed from the
released tree's environment, and ``FLOW_CPUS`` and ``FLOW_THREADS`` are passed to it.

The third build was ``make release-2.0 FLOW_CPUS=8-14`` in this tree, from an empty ``build``
folder:

::

   release-2.0: final DEF build/release-2.0/src/build/flow/final.def sha256 599275e75626dd0fbc3bc6b2ca13ebfa479aaafdf378d08d8039dae6fe359210
   release-2.0: PASS, the final DEF of release 2.0

Its netlist has the same SHA-256 as those of the two clean builds.

=========  ================================  =========  =========  ============  ===============
build      command                           wall time  synthesis  clock tree    final DEF
=========  ================================  =========  =========  ============  ===============
clean 1    ``make final``                    119.5 s    14.4 s     23.9 s        599275e75626...
clean 2    ``make final``                    157.7 s    14.9 s     30.5 s        599275e75626...
third      ``make release-2.0``              115.3 s    15.7 s     25.0 s        599275e75626...
=========  ================================  =========  =========  ============  ===============

The wall times are those of ``/usr/bin/time`` around each command. The second clean build was
slower in every stage after placement (global route 23.1 s against 14.0 s in the first) with the
same outputs, and the cause was not looked into.

Selftest
--------

``make release-2.0-selftest`` uses the DEF already built and does not rebuild. It passed: the
comparison passed with the reference, failed with the reference's last digit changed, and failed
on a missing DEF.

::

   release-2.0-selftest: reference 599275e75626dd0fbc3bc6b2ca13ebfa479aaafdf378d08d8039dae6fe359211
   release-2.0: FAIL, release 2.0 has 599275e75626dd0fbc3bc6b2ca13ebfa479aaafdf378d08d8039dae6fe359211
   release-2.0: FAIL, build/release-2.0/selftest/final.def is missing
   release-2.0-selftest passed: the comparison failed on a reference one digit off and on a missing DEF

``make release-2.0`` with the changed reference given on the command line failed as well (exit 2).

Not checked
-----------

The GDS, routed database and timing of the rebuilt release were not compared, and no sign-off
run was made on them. ``make release-2.0`` is not a CI step.
