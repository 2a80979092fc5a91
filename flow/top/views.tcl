# ============================================================================
# views.tcl : rcc_top routed abstract and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/top/settings.tcl
set view_hook top_views
source $::env(FLOW_DIR)/common/views.tcl
