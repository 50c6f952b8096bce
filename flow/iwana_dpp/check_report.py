# Progress and misses of the hand-off read-backs

import sys


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def miss(self, text):
        self.failures.append(text)
        self.say(f"FAIL {text}")

    def give_up(self, text):
        self.say(f"ERROR {text}")
        self.say("FAIL (the check could not run)")
        sys.exit(1)
