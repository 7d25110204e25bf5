# a line that each new case of the revision 3 benches prints on revision 2's RTL: the run or unit bench, a tab, the line
transform	error pairs to memory: scale byte 1 (error on the second beat) is 00, expected ff
transform	error pairs to memory: scale byte 2 (error on both beats) is 00, expected ff
transform	error pairs to memory: scale byte 3 (error on the first beat) is 00, expected ff
transform	error pairs to staging: scale byte 1 (error on the second beat) is 00, expected ff
transform	error pairs to staging: scale byte 2 (error on both beats) is 00, expected ff
transform	error pairs to staging: scale byte 3 (error on the first beat) is 00, expected ff
transform	error pairs to a node: scale byte 1 (error on the second beat) is 00, expected ff
transform	error pairs to a node: scale byte 2 (error on both beats) is 00, expected ff
transform	error pairs to a node: scale byte 3 (error on the first beat) is 00, expected ff
errors	DROP_COUNT after a taken part 0 replaced by a part 0 of the same source: 0, expected 1
errors	DROP_COUNT after a taken part 0 replaced by a part 0 of another source: 0, expected 1
errors	DROP_COUNT after a part 0 replaced before its part 1: 0, expected 1
errors	DROP_COUNT after the taken part 0 that replaced a refused one, replaced in turn: 0, expected 1
apb	ID reads 4d475702, expected 4d475703
apb	DROP_COUNT after a third replaced part 0 at 65533: 65533, expected 65535
apb	DROP_COUNT after a replaced part 0 after the clear: 0, expected 1
mover	error on first beat: scale byte 1 of the failed pair is 00, expected ff
mover	error on second beat: scale byte 2 of the failed pair is 00, expected ff
mover	error on both beats: scale byte 2 of the failed pair is 00, expected ff
mover	errors to staging: scale byte 1 of the failed pair is 00, expected ff
mover	errors to node: scale byte 2 of the failed pair is 00, expected ff
queue	taken part 0 replaced by one of the same source: 0 drop pulses, expected 1
queue	taken part 0 replaced by one of another source: 0 drop pulses, expected 1
queue	part 0 replaced before its part 1: 0 drop pulses, expected 1
queue	taken part 0 that replaced a refused one, replaced in turn: 0 drop pulses, expected 1
queue	three part 0s back to back: 0 drop pulses, expected 2
