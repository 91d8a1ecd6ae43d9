R26: release 1.0's netlists as the reference
============================================

Both revisions are laid out again on release 1.0's synthesized netlist, so
every release must show that ``build/synth/synth.v`` is still release 1.0's
and that both routed netlists equal release 1.0's routed base netlist. Both
checks were run with the ``Makefile`` of commit dcbe1f4 on release 1.2's
routed netlists, which stand in for the new layouts, at four threads except
for the build of release 1.0::

  make check-synth-netlist THREADS=4
  make check-synth-netlist-fails THREADS=4
  make equiv-release THREADS=4
  make equiv-release-fails THREADS=4

The inputs were these files:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/synth/synth.v``
     - 023da977..., as R24 records
   * - ``build/flow/base/final.v``
     - 2fb44174...51e2, the routed base of releases 1.1 and 1.2 (R16)
   * - ``build/flow/narrow/final.v``
     - 17af0573...4716, the narrowed revision of release 1.2

Release 1.0's routed base netlist
---------------------------------

``make equiv-release`` found no ``build/release/cac0d1d``, so it extracted
commit cac0d1d there with ``git archive`` and ran that tree's own make for
``build/flow/base/final.v`` at 8 threads in an empty environment. The build
took 4.0 minutes from synthesis to the final files (synthesis 22 s, stages 1
to 7 in 30 s, the clock tree 65 s, routing 110 s, the finish 11 s). It needs
the kit, the synthesis and place-and-route tools of ``tools/README.rst`` at
the versions given there, about 4 GB of memory and 1.3 GB of disk. A first
build by hand with the same command took 3.6 minutes and gave the same files.

Every file that the records give for release 1.0 came out again:

.. list-table::
   :header-rows: 1

   * - File of the 1.0 build
     - sha256 of the rebuild
     - Record
   * - ``build/synth/synth.v``
     - 023da977d10d...b057
     - 023da977... (R24)
   * - ``build/flow/base/7_detail_place.odb``
     - 5507471378...6362
     - 5507471378...6362 (R16)
   * - ``build/flow/base/7_detail_place.def``
     - d30f3645b9...e80c
     - d30f3645b9...e80c (R16)
   * - ``build/flow/base/final.def``
     - 8ff72cd03fe9...c69a
     - 8ff72cd0... (R13's build, R16)
   * - ``build/flow/base/final.odb``
     - 18875f8ebc13...14c7
     - 18875f8e... (R11, R19)
   * - ``build/flow/base/final.v``
     - 6840a00e61f3...c3ec
     - 6840a00...c3ec (R16)

The records give the routed netlist's hash in part only, so the whole hash in
``tests/cases/release_cac0d1d.sha256`` is this rebuild's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make check-synth-netlist``
     - ``synth.v`` is release 1.0's, 023da977...
     - 0.3 s
   * - ``make check-synth-netlist-fails``
     - the copy with one NAND turned NOR rejected (sha256 2226f519...)
     - 0.4 s
   * - ``make equiv-release``, empty ``build/release``
     - release 1.0 built and held to its hash, both revisions proved equal
     - 4 min 5 s
   * - ``make equiv-release``, again
     - the reference reused, both revisions proved equal
     - 5.1 s
   * - ``make equiv-release-fails``
     - the changed base found unequal (exit 1), the narrowed revision still
       proved equal
     - 7.5 s

Each proof took 2 to 3 s and ended with exit code 0, register by register in
strict mode::

  equiv_netlists: build/flow/base/final.v equals build/release/cac0d1d/build/flow/base/final.v
  equiv_netlists: build/flow/narrow/final.v equals build/release/cac0d1d/build/flow/base/final.v

On the changed copy of the base, 676 points differed, the first of them
``ahb_hrdata[0]``::

  equiv_netlists: build/cases/release/base/final.v differs from build/release/cac0d1d/build/flow/base/final.v
  equiv_netlists: build/flow/narrow/final.v equals build/release/cac0d1d/build/flow/base/final.v

The check of the synthesized netlist printed::

  FAIL build/cases/synth/changed_gate.v is not release 1.0's build/synth/synth.v: sha256 2226f519..., cac0d1d gives 023da977...

Runs that cannot prove were seen to fail by hand. A missing narrowed netlist
(``NARROW_DIR=build/none``) stopped the target with ``FAIL build/none/final.v
is missing or empty``, a missing equivalence tool gave ``no answer`` (exit 127)
for both revisions and failed the target, and the changed copy named as the
reference (``RELEASE_NETLIST=``) was rejected by its hash before any proof.

Not checked
-----------

The stand-ins are release 1.2's netlists, not those of the layouts now being
built. ``make signoff`` now calls ``make check-synth-netlist`` after the base's
layout, which was seen only with ``make -n``. ``make equiv-release`` is not
part of ``make signoff``. The narrowed layout of release 1.0 was not rebuilt,
so its ``final.odb`` of R19 (213e0c25...) was not compared, and the build of
release 1.0 was not tried at another thread count.
