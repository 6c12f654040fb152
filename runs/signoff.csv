name,figure,value
dpb,synth_cells,104581
