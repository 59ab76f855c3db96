Release 1.1 sources
===================

``eco1.patch`` holds every source change of release 1.1, the sliver rule of the score. The committed sources stay at release 1.0, so that make still rebuilds 1.0's database, and ``make eco1-sources`` applies the patch with ``patch -p1`` to a copy in ``build/eco1/src``. It then writes the 1.1 cases there with ``model/gen_cases.py --release 1.1`` and the copy's design descriptions, rebased on the repository root, to ``build/eco1`` (``scripts/eco_design.py``).

The patch changes:

- ``rtl/tile_score.sv``: the sliver test from the stage-1 count registers, joined into the flag's stage-2 register,
- ``model/``: the score rule as a release setting, the table of removed pairs, the 1.1 cases ``tile_sliver`` and ``sliver``, and their self-checks,
- ``tb/``: the tile bench's score rule, its run ``sliver``, and the top bench's ``+next`` that runs a second case after the first,
- ``designs/gpp_tile.json`` and ``design.json``: the tile run ``+test=sliver``, and the top run ``+test=masked +next=sliver`` in place of ``+test=masked``,
- ``scripts/twelve.sh``: the sliver case after the masked one in the 12-tile simulation.

``make eco1-cases-check`` shows that the patched model writes the committed cases byte for byte under the 1.0 rule. To change the patch, edit a copy of the sources and take ``diff -u`` against the committed files.
