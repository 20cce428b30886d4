# ============================================================================
# backend.mk   Command lines of the stages and checks after placement
# ============================================================================

# Messages that the back end lets pass under --no-guess:
#   STA-9764  the forwarded clock port clk_cfg_out is no real endpoint.
#   STA-9719  the SS and FF views hold the same cells. Each scene names the
#             views that time it.
#   STA-1122  the installed FF view of the RVT SIMPLE library groups the
#             XOR2 and XNOR2 arcs apart from the SS view that links them,
#             so laypnr passes those groups by at the fast corner.
#   STA-1556  each mode has a slow and a fast scene, and a command that names
#             none takes the first, the slow one. Reports name their scene.
#   ANT-9700  the kit's LEF has no antenna rules, so check_antennas finds
#             nothing.
#   DRT-9890  the LEF's density rules on M5 and Pad are held by no layout
#             step; the router notes them and routes.
#   LPN-0085  the LEF gives M8 and M9 no resistance. They carry only the
#             supply mesh, which the timing reports do not read.
BACKEND_ALLOW := STA-9764,STA-9719,STA-1122,STA-1556,ANT-9700,DRT-9890,LPN-0085

# $(call BACKEND_PNR_RUN,LOG_STEM,SCRIPT): a stage with its end checks
BACKEND_PNR_RUN = FLOW_STAGE_HOOK=tools/hooks/backend_end.tcl \
    laypnr -threads $(THREADS) --no-guess --allow $(BACKEND_ALLOW) \
    --run-record $(1).run.json -exit $(2) > $(1).log 2>&1

# $(call BACKEND_REPORT_RUN,LOG_STEM,SCRIPT): a report that saves no stage
BACKEND_REPORT_RUN = laypnr -threads $(THREADS) --no-guess --allow $(BACKEND_ALLOW) \
    -exit $(2) > $(1).log 2>&1
