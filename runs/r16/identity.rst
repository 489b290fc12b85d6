r16: identity of the earlier levels
===================================

Reference build
---------------

The reference hashes in flow/v1_4_outputs.sha256 come from
``make release-hashes RELEASE_HASH_REF=bfd13d3``, run under ``taskset`` on 8
of the machine's 15 cores. The checkout of this session had lost the release tags, so the commit
that the README names as tag v1.4 was given instead, and RELEASE_HASH_REF
names that commit. The tags were then set again on their commits. The script cloned it
into /var/cache/v14-hashes with an empty build folder and HOME, and built
every level to its final DEF, GDS and views with the commit's own release
machinery at two builds at once, and nothing else. The build rounds took
820 s (twelve steps) and 574 s (six steps), and the whole command 1,561 s
(26 min). The file holds 54 hashes, six for each of the nine levels, and the
views built in the clone equal the committed ones for all nine levels.

The GDS writer is not byte-reproducible. It stamps the library record and
every cell record with the time of writing, so two writes of S0's GDS from
the same DEF differed in 1,840 bytes. The hash file therefore holds each GDS
hash with those dates set to zero. With the writer's timestamps switched off
(``gds2_write_timestamps = False`` in a copy of flow/gds.py outside the
repository), two writes came out byte-identical, and their plain SHA-256
equals the date-zeroed hash of the stamped file.

Working build
-------------

``scripts/identity_check.py check`` on the nine levels of the working build
folder, which holds the layouts of r12 and r14, gave:

.. list-table::
   :header-rows: 1

   * - levels
     - final DEF
     - final GDS (dates zeroed)
     - views
   * - ifr_a0, ifr_b0, ifr_a0_eco1, ifr_b0_eco1
     - same as the reference
     - same as the reference
     - not built, so the check failed
   * - ifr_a0_fast, ifr_b0_fast, ifr_a0_fast_eco2, ifr_b0_fast_eco2, ifr_s0
     - same as the reference
     - same as the reference
     - same as committed

The raw GDS files differ from the clone's in 1,410 to 1,976 bytes, all of
them inside the zeroed dates. The check took 94 s for the nine levels.

Commit d1b9c6b, which holds the LP flow with the gated-macro tree in the
shared tree script, was built the same way by
``scripts/release_hashes.sh d1b9c6b /var/cache/head-identity ...`` in
1,458 s (build rounds 671 s and 599 s). All 54 of its hashes equal the
reference, and the identity check passed for all nine levels against the
reference and the committed views.

Planted faults
--------------

``make identity-check-planted`` ran on the clone's build (``BUILD`` set to
it, with the S0 build targets held by ``-o``) in 44 s and passed. The
copies of S0's outputs passed against their own hashes, and each planted
fault failed the check with only the planted file named::

    ifr_s0 final.gds differs: built 0cd1980dab7fd8e6, reference 1cd1980dab7fd8e6
    IDENTITY FAIL ifr_s0: final.gds
    ifr_s0 final.def differs: built 15bc069f1259239f, reference 0ae0dc96a04f3c27
    IDENTITY FAIL ifr_s0: final.def
    ifr_s0 ifr_engine_tt.lib differs from .../identity_planted/views/ifr_s0/ifr_engine_tt.lib
    IDENTITY FAIL ifr_s0: ifr_engine_tt.lib

The release run's identity steps were run through its pool on the clone's
build with ``make release RUN_STEPS="identity-s0 identity-a0-fast"``: both
passed, in 8 and 15 s. With a copy of the hash file whose S0 DEF entry was
altered, and ``SIGNOFF_FLAGS=--only lock``, identity-s0 printed
``signing off in full``, the sign-off refused ``--only`` under ``--release``
(SIGNOFF ERROR), the step failed, and the closing lines named it. A full
sign-off after a failed identity check has not been run.

Once the generator and the date-free GDS writer were committed (295f52c),
``make release-hashes`` ran again (1,475 s, build rounds 827 s and 559 s). It
gave the same 54 hashes, and the identity check passed for all nine levels
of its clone. The file's header now names that commit.

The wall time of the release run was estimated from r15's steps at about
1 h 30 min to 1 h 50 min: builds of about 25 minutes, then the LP sign-offs
with the line of own checks, the identity steps and the four LP draws beside
them. The release run itself is run r17.
