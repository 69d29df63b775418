# One VDD M7 to M8 via a track (80) up, its cut is V7 and stays compared
s/( 4048 5076 ) via7_8/( 4048 5156 ) via7_8/
