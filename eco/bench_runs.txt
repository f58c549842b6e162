+test=clear
