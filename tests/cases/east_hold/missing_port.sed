/^slack\tmin\toutput hold\t.*\tvid_user\[1\]\t/d
