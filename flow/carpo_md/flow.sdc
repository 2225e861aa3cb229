# carpo_md, constraints for the flow: func with scan_en left free
source $::env(FLOW_DIR)/carpo_md/func.sdc

# scan_en is left free so that repair also sees the shift paths into SI for
# hold. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
