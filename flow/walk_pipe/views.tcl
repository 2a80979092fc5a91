# ============================================================================
# views.tcl : walk_pipe routed abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/walk_pipe/settings.tcl
set view_hook finish_views
source $::env(FLOW_DIR)/common/views.tcl
