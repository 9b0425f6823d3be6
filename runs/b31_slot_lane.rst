==================================
Run b31: SLOT_LANE without lock
==================================

On the RTL of release 1.2 (commit 3db40af) a slot's lane number had no reset and was loaded only
when the slot took its lock, and the register file returned it whatever the slot's marker lock.
SLOT_LANE[s] bits [4:0] therefore showed power-up values, and after a group restart or a core
reset the lane numbers of the last 100G lock. The register file now reads the lane number as 0
without the slot's marker lock.

check_slot_lanes reads every slot and expects 0 in the slots that the mode leaves unused. Run
reconfigure calls it after 40G, after quad and for group 1 in mode off, and reads every slot of
group 0 after a core reset, where a slot without marker lock must read 0. Run resets reads every
slot of both groups after power-up. The sign-off bench starts its flip-flops at 0, so the
power-up case was also run with random initial values (``+verilator+rand+reset+2``).

=====================================  ============================  =========================
Run and case                           RTL of 3db40af                RTL of 7507255
=====================================  ============================  =========================
forty_hundred, unused 40G slots        16 errors, FAIL               PASS
reconfigure, unused 40G slots          16 errors                     PASS
reconfigure, quad                      16 errors                     PASS
reconfigure, mode off (group 1)        19 errors                     PASS
reconfigure, after a core reset        19 errors, run FAIL (70)      PASS
resets, power-up, zero start           PASS (not seen)               PASS
resets, power-up, random start         38 errors, FAIL               PASS
=====================================  ============================  =========================

The reconfigure counts were taken with the bench's print limit of 30 errors raised in a scratch
copy. Lines on the RTL of 3db40af::

   ERROR group 0 SLOT_LANE[1] = 00000001 in mode 1, expected 0 in an unused slot
   ERROR group 1 SLOT_LANE[0] = 00000004 in mode 3, expected 0 in an unused slot
   ERROR group 0 SLOT_LANE[0] = 00000010 after power-up, expected 0 without marker lock

Not checked
===========

The power-up case fails on release 1.2 only from a random start, which the sign-off bench does
not use.
