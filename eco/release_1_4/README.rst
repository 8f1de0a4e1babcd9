Release 1.4 metal-only change
=============================

These files made release 1.4, a metal-only change on release 1.3's final layout of both levels (runs/release.rst, Release 1.4). Later releases were laid out again from the RTL and need none of them, so make and CI read nothing here. They are kept as they stood at commit 1ad9888, each under the path it had in the repository's root there, and they run only in a checkout of that commit:

.. list-table::
   :header-rows: 1

   * - File
     - Does
   * - eco/rtl.patch, eco/tb.patch
     - the size floor of 64 and ``REVISION`` 0x04 on release 1.3's RTL, and the bench of release 1.4
   * - eco/lane_change.tcl, eco/top_change.tcl
     - the lane's change on a spare AO21 and the top's revision bits, on the routed databases
   * - eco/base.sha256
     - the checksums of release 1.3's rebuilt base, checked before the change
   * - mk/eco.mk
     - the make targets that apply the patches, run the bench and lay out the change
   * - flow/change_closeup.tcl, flow/gds_compare.py
     - a picture of the changed cells, and the layers whose shapes changed
   * - designs/\*_1_4.json, signoff/\*_1_4.toml
     - the changed designs and their sign-off configurations
