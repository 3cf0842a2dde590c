Release 2.1 rebuilt from its commit
===================================

Release 2.1 is commit 3b124d8 (``3b124d80e8e78b170e2e9558a00c4489ae963d15``), whose release run
is in ``2026-12-23-release-2.1.rst``. The ninth whole run and the release run both gave a final
DEF with this SHA-256, which is the reference of release 2.1:

::

   b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec1f

Release 2.1 as a make target
----------------------------

``make release-2.1`` extracts commit 3b124d8 whole into ``build/release-2.1/src``, as
``make release-2.0`` does for release 2.0, and runs that tree's own make there up to
``build/flow/final.def``. It then prints the DEF's SHA-256 and compares it with the reference,
and it fails on a difference or on a missing DEF. ``CLK_PERIOD_PS`` is removed from the released
tree's environment, and ``FLOW_CPUS`` and ``FLOW_THREADS`` are passed to it. The tree is extracted
again only for a new commit, so a second ``make release-2.1`` only compares (3.8 s).
``make ci-release21`` runs the rebuild and its selftest. It is in none of the CI lanes.

Two builds
----------

The layout was built twice in this tree at commit fd46ae2, each time from an empty
``build/release-2.1`` folder, one after the other:

::

   make release-2.1 FLOW_CPUS=8-14 FLOW_THREADS=8

Both ran on cores 8 to 14 with 8 threads on this machine (15 cores, 48 GB), and both ended:

::

   release-2.1: final DEF build/release-2.1/src/build/flow/final.def sha256 b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec1f
   release-2.1: PASS, the final DEF of release 2.1

The synthesized netlist of both builds is the same file, with SHA-256
``ad6c93e5da50d9bccd9a7092c84ec3d6a5a50b92e42c8bf920e5023f67fd02b9``. Release 2.0 was then built
once with ``make release-2.0`` on the same cores from an empty ``build/release-2.0`` folder, and it
gave the DEF and netlist sums of its own rebuild record.

============  ======================  =========  =========  ===========  ============  ===============
build         command                 wall time  synthesis  clock tree   global route  final DEF
============  ======================  =========  =========  ===========  ============  ===============
2.1 clean 1   ``make release-2.1``    82.4 s     10.5 s     19.6 s       9.9 s         b19ec8f06b2a...
2.1 clean 2   ``make release-2.1``    99.0 s     11.5 s     24.5 s       13.4 s        b19ec8f06b2a...
2.0 clean     ``make release-2.0``    84.5 s     13.9 s     16.6 s       11.6 s        599275e75626...
============  ======================  =========  =========  ===========  ============  ===============

The wall times are those of ``/usr/bin/time`` around each command, extraction included. The stage
times are those the flow writes beside each stage. The second build of release 2.1 was slower in
synthesis and in every stage from global placement on with the same outputs, as the second clean build of release 2.0 had
been, and the cause was not looked into. Release 2.0 took 84.5 s here against 115.3 s in its
rebuild record.

In the CI run of 3b124d8 the releases lane took 510 s (release 1.3 in 412 s, release 2.0 in
98 s) and the layout lane 1,094 s. The rebuild of release 2.1 would add about 100 s to the
releases lane, which would still end well before the layout lane. This was estimated from the
builds above and not measured in CI.

Selftest
--------

``make release-2.1-selftest`` uses the DEF already built and does not rebuild. It passed: the
comparison passed with the reference, failed with the reference's last digit changed, and failed
on a missing DEF.

::

   release-2.1: final DEF build/release-2.1/src/build/flow/final.def sha256 b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec1f
   release-2.1: PASS, the final DEF of release 2.1
   release-2.1-selftest: reference b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec10
   release-2.1: final DEF build/release-2.1/src/build/flow/final.def sha256 b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec1f
   release-2.1: FAIL, release 2.1 has b19ec8f06b2a6350dfeda0b4bb0c08ae901a586cd0e2ab6db33e52acbaeaec10
   release-2.1: FAIL, build/release-2.1/selftest/final.def is missing
   release-2.1-selftest passed: the comparison failed on a reference one digit off and on a missing DEF

``make release-2.1`` with the changed reference given on the command line failed as well
(exit 2), and the selftest run before any build failed on the missing DEF (exit 2).
``make release-2.0-selftest`` passed after the build of release 2.0 with the same lines as in its
rebuild record.

Not checked
-----------

The GDS, routed database and timing of the rebuilt release were not compared, and no sign-off
run was made on them. ``make ci-release21`` was run on its own but not inside ``make ci``.
