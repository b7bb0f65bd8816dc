# an idle window on the stretch of the idle run where capture is armed, so the
# root gates are open
POWER_IDLE_WINDOW = 3260 3580
