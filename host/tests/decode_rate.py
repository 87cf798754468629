#!/usr/bin/env python3
# Decode rate on a synthesized capture
import argparse
import os
import random
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from heifer_oga_host import records  # noqa: E402
from heifer_oga_host.decode import Decoder  # noqa: E402
from helpers import write_capture  # noqa: E402


def mixed_batches(count, seed=1):
    """Full batches, nine orders in ten, the rest exceptions, events, losses and summaries."""
    generator = random.Random(seed)
    header_time = 1 << 40
    batches = []
    for sequence in range(1, count + 1):
        header_time += 2048
        body = []
        for index in range(records.MAX_RECORDS):
            stamp = (header_time - generator.randrange(4000)) & 0x7FFFFFF
            pick = generator.randrange(100)
            if pick < 90:
                body.append(records.encode_record(records.ORDER, session=index, sequence=sequence,
                                                  time_low=stamp, quantity_ahead=pick))
            elif pick < 96:
                body.append(records.encode_record(records.EXCEPTION, reason=1, ack_type=3, session=index,
                                                  time_low=stamp))
            elif pick < 98:
                body.append(records.encode_record(records.EVENT, event=0x02, unit=3, time=header_time - 10))
            elif pick < 99:
                body.append(records.encode_record(records.LOSS, cause=1, orders_lost=3, time=header_time - 5))
            else:
                body.append(records.encode_record(records.SUMMARY, time_low=stamp, folded0=5))
        batches.append(records.encode_batch(sequence, records.LOCKED, header_time, body))
    return batches


def main():
    parser = argparse.ArgumentParser(description="Measure the decoder's rate in records a second")
    parser.add_argument("--batches", type=int, default=10000)
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "mixed.cap")
        write_capture(path, mixed_batches(args.batches))
        total = args.batches * records.MAX_RECORDS
        for output_format in ("none", "csv", "jsonl"):
            with open(os.devnull, "w") as sink:
                decoder = Decoder(path, output=None if output_format == "none" else sink, output_format=output_format)
                started = time.perf_counter()
                decoder.run()
                elapsed = time.perf_counter() - started
            assert sum(decoder.by_type.values()) == total
            print(f"decode_rate: {output_format:<5} {total} records in {elapsed:.2f} s, {total / elapsed:,.0f} records/s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
