# An M3 obstruction in the notch, as the unclipped abstract has
/^    LAYER M3 ;$/a\     RECT 200.000 200.000 300.000 280.000 ;
