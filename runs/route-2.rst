#######
route-2
#######

The routing stage on cts-5 with the repair after global routing skipped. Global
routing again left 2,352 overflow after thirty rounds. The stock step then
routed the nets of its power recovery incrementally, without leave to keep
overflow, and stopped::

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

The routing stage now runs its own global-route step
(``flow/scripts/global_route.tcl``): pin access, one global route that may end
with overflow, antenna repair and the guides, with no power recovery. Not run:
detailed routing.
