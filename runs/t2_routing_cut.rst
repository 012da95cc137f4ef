T2 to T9: the cut between the hub and bank group L
===================================================

S3 and S4 reached detailed routing 144 to 145 tracks over the global
router's derated capacity, nearly all of it at the cut between the hub and
bank group L, beside bank 4's west macro. The route stage's comment said that
an overflow ends the run. It did not: the router fails only where a gcell
edge has no free track left, and calls the rest overflow with free tracks.
In S4 the global route reported 144 gcell edges over the derated capacity
by 144 tracks in all, every one of them with free tracks, and its tightest
area from (141.4, 55.9) to (143.6, 58.1) um at 101% of what detailed
routing can fill.

The route stage now sums the congestion report after its last incremental
route, writes ``overflow.rpt``, and stops before detailed routing above 40
tracks. The S4 record's 914 crossing nets was P3's placement-stage figure;
S4's own route-stage guides give 883.

Breakdown
---------

``cut_report.py --by-bus`` names each crossing net by its RTL signal, back
through buffers to its register, port or gate. On S4:

.. list-table::
   :header-rows: 1

   * - bus
     - planned
     - S4
     - T2
     - T10
     - why S4 was over
   * - event streams
     - 104
     - 108
     - 104
     - 108
     - on plan
   * - configuration
     - 83
     - 94
     - 101
     - 91
     - the profile-write decode shared by both profile copies sits in the hub
   * - bitmap traffic
     - 48
     - 222
     - 98
     - 105
     - the write decode of banks 4 to 7 sat east of the cut, so 148 decoded
       strobes crossed instead of the 8-bit index
   * - group U records
     - 64
     - 60
     - 57
     - 58
     - on plan
   * - configuration reply
     - 78
     - 16
     - 40
     - 41
     - on plan
   * - bank replies and their merge
     - 0
     - 260
     - 61
     - 60
     - the 8-way reply OR was built from mixed groups (banks 0 to 2, 3 to 5,
       6 and 7) and its cells lay in both legs
   * - request manager, bank, hub logic and SRAM pins
     - 0
     - 68
     - 84
     - 67
     - cells placed across the cut
   * - scan, reset and clock
     - 0
     - 52
     - 39
     - 43
     -
   * - other
     - 0
     - 3
     - 1
     - 0
     -
   * - total
     - 377
     - 883
     - 585
     - 573
     -

The plan counted 78 wires for a reply path into which group U's replies
were merged inside the upper leg. The RTL merged all eight banks in the
status merge instead, so every bank's reply crossed.

Fix
---

The status merge now ORs each bank group's replies into a kept net
(``group_reply``), and the two group results meet only at the reply
register. The change is equivalent and was reviewed by one reviewer with no
part in it (*Design review*, case 18). Placement labels every cell whose
loads all lie on the bitmap registers and clock gates as hub logic, and
puts each reply merge cell with its bank, with the last of its banks for a
merge of several upper banks, or with the status merge. With that (T2) 585
nets cross, and no overflowed gcell lies within 10 um of the cut.

What was left lay in the banks' own regions, and five rules for the reply
merge and the decode were tried, each from the same synthesis (T9 and T10
from the synthesis with the elaboration check on the bank count):

.. list-table::
   :header-rows: 1

   * - trial
     - rule
     - overflow (tracks)
     - where
   * - S4
     - none
     - 144
     - the cut beside bank 4's west macro
   * - T1
     - new power grid alone
     - 160
     - the cut
   * - T2
     - merges of group U at bank 3, of group L at bank 7, decode in the hub
     - 90
     - banks 2 and 6, between their macros
   * - T3
     - one bank stays, several upper banks join the last, others the status merge
     - 21
     - bank 2
   * - T4
     - merges of several upper banks left to the vote
     - 84
     - group L's south band
   * - T6
     - several banks join the last but one of the group
     - 27
     - between profiles_l and the status merge
   * - T7
     - as T6 for both groups, the join of the groups at the status merge
     - 27
     - banks 0 and 1, the cut
   * - T8
     - T7 with the decode cone over every request-manager register
     - 46
     - group L's south band
   * - T9, T10
     - T3's rule (taken) with the trunk rule and scan-enable repair
     - 32
     - banks' own regions

T3's rule is kept. The figures move by 10 to 20 tracks from one placement
to the next, and none reached zero, so the overflow stays listed in
``signoff/pending``. Detailed routing ended with 0 violations in every
routed trial.

.. code-block:: text

   route: global route ends 32 tracks over the derated capacity in 31 gcells

Unchecked
---------

- Bitmap traffic is still 105 wires in T10 against the planned 48, because
  the index decode also feeds the request manager's slot-kill registers,
  which the hub rule leaves out. Widening the rule (T8) raised the overflow.
- Each overflow figure is one placement; no trial was repeated with another
  seed.
