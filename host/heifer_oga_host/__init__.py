# heifer-oga host tools
