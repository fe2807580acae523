run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_w4,synthesis,,,,,,26197,"107119 cells at REORDER_DEPTH 4, 12143 flops"
synth_w3,synthesis,,,,,,25496,"102085 cells at REORDER_DEPTH 3"
synth_w2,synthesis,,,,,,24684,"95538 cells at REORDER_DEPTH 2, chosen"
