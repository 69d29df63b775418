# One VDD M8 strap a track (80) up, left to the sign-off check
s/STRIPE ( 1080 5076 ) ( 19008 5076 )/STRIPE ( 1080 5156 ) ( 19008 5156 )/
