# synthesis, place and route
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
VIEWER_EXE ?= openroad

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
                 sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

synth_command = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# the timer of the SDC view check: the place-and-route tool took a reference pin's late latency for
# an output's hold where the pin lies on another clock branch than the port's registers, which the
# sign-off's timer does not
SDC_TIMER = sta -no_init -exit
