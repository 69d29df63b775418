# One VDD M5 strap a track (48) to the right
s/STRIPE ( 4044 1080 ) ( 4044 9720 )/STRIPE ( 4092 1080 ) ( 4092 9720 )/
