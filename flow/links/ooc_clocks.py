# Link path out-of-context clock targets, a third above the word and processing clocks
ctx.addClock("word_clock", 107)
ctx.addClock("clock", 160)
