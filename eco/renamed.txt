# Registers that resynthesis names after the output port that they now drive directly
u_sequencer/framing_events[0]$_DFF_PN0_ u_sequencer/framing_events_q[0]$_DFF_PN0_
u_sequencer/framing_events[1]$_DFF_PN0_ u_sequencer/framing_events_q[1]$_DFF_PN0_
