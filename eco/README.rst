Metal-change scripts of earlier releases
========================================

Release 4.1 is release 4.0's layout with a metal-only change that adds the
REVISION register on the spare cells. Its scripts are kept in
``release_4_1/`` as they stand in ``flow/`` at commit ``086df26``, where
``make metal`` runs them on release 4.0's layout rebuilt by ``make base40``
(run record r35). They source ``load_corners.tcl`` and ``extract.tcl`` of
that commit's flow, so they run only in a checkout of it.

Releases 5.0 to 5.2 are new layouts and need no metal change, so neither the
build nor CI reads this folder.
