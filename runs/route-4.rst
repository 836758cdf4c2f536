#######
route-4
#######

The routing stage as committed in 4d687e5, on cts-5: one global route that
keeps its overflow (2,352, the same as route-1), antenna check only (731 nets
and 828 pins over the ratio), then detailed routing on eight threads::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 64526 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 55560 violations.

Iteration 0 took 7.5 minutes and iteration 1 thirteen, with a second run
sharing the machine. At that rate the stock 64 iterations would need many
hours, and the violations fall by about 14% an iteration, so the run was
stopped in iteration 2. The violations follow the global-route overflow: the
router has to fit what global routing could not. route-5, started from the same
global route with eight iterations, gives the database that the sign-off judges.
